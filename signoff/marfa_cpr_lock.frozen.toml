# Written by scripts/frozen_except.py from the cells that the ECO's edit stage removed
# (make lock-frozen). make lock-frozen-check fails where this list and the build differ.

[frozen]
reason = "The ECO replaces the cones of the changed endpoints (the read data path for the two new offsets, the transfer decode of the register slave and the estimator's clock gate enable), so their released cells, port buffers and repair buffers among them, are removed."
except = [
  "rebuffer9414",
  "rebuffer9415",
  "rebuffer9418",
  "u_ahb_slave._0434_",
  "u_ahb_slave._0437_",
  "u_ahb_slave._0439_",
  "u_ahb_slave._0443_",
  "u_ahb_slave._0450_",
  "u_ahb_slave._0451_",
  "u_ahb_slave._0459_",
  "u_ahb_slave._0463_",
  "u_ahb_slave._0467_",
  "u_ahb_slave._0471_",
  "u_ahb_slave._0472_",
  "u_ahb_slave._0473_",
  "u_ahb_slave._0475_",
  "u_ahb_slave._0476_",
  "u_ahb_slave._0479_",
  "u_ahb_slave._0480_",
  "u_ahb_slave._0481_",
  "u_ahb_slave._0482_",
  "u_ahb_slave._0483_",
  "u_ahb_slave._0484_",
  "u_ahb_slave._0485_",
  "u_ahb_slave._0486_",
  "u_ahb_slave._0487_",
  "u_ahb_slave._0488_",
  "u_ahb_slave._0489_",
  "u_ahb_slave._0490_",
  "u_ahb_slave._0492_",
  "u_ahb_slave._0499_",
  "u_ahb_slave._0505_",
  "u_ahb_slave._0509_",
  "u_ahb_slave._0514_",
  "u_ahb_slave._0515_",
  "u_ahb_slave._0519_",
  "u_ahb_slave._0521_",
  "u_ahb_slave._0522_",
  "u_ahb_slave._0524_",
  "u_ahb_slave._0525_",
  "u_ahb_slave._0529_",
  "u_ahb_slave._0531_",
  "u_ahb_slave._0532_",
  "u_ahb_slave._0534_",
  "u_ahb_slave._0535_",
  "u_ahb_slave._0537_",
  "u_ahb_slave._0538_",
  "u_ahb_slave._0542_",
  "u_ahb_slave._0544_",
  "u_ahb_slave._0545_",
  "u_ahb_slave._0547_",
  "u_ahb_slave._0548_",
  "u_ahb_slave._0552_",
  "u_ahb_slave._0554_",
  "u_ahb_slave._0555_",
  "u_ahb_slave._0559_",
  "u_ahb_slave._0562_",
  "u_ahb_slave._0564_",
  "u_ahb_slave._0565_",
  "u_ahb_slave._0566_",
  "u_ahb_slave._0570_",
  "u_ahb_slave._0571_",
  "u_ahb_slave._0572_",
  "u_ahb_slave._0574_",
  "u_ahb_slave._0576_",
  "u_ahb_slave._0580_",
  "u_ahb_slave._0581_",
  "u_ahb_slave._0582_",
  "u_ahb_slave._0584_",
  "u_ahb_slave._0585_",
  "u_ahb_slave._0630_",
  "u_ahb_slave._0631_",
  "u_ahb_slave._0633_",
  "u_ahb_slave._0634_",
  "u_ahb_slave._0636_",
  "u_ahb_slave._0637_",
  "u_ahb_slave._0639_",
  "u_ahb_slave._0640_",
  "u_ahb_slave._0642_",
  "u_ahb_slave._0643_",
  "u_ahb_slave._0645_",
  "u_ahb_slave._0646_",
  "u_ahb_slave._0648_",
  "u_ahb_slave._0649_",
  "u_ahb_slave._0651_",
  "u_ahb_slave._0652_",
  "u_ahb_slave._0654_",
  "u_ahb_slave._0655_",
  "u_ahb_slave._0657_",
  "u_ahb_slave._0658_",
  "u_ahb_slave._0660_",
  "u_ahb_slave._0661_",
  "u_ahb_slave._0663_",
  "u_ahb_slave._0664_",
  "u_ahb_slave._0669_",
  "u_ahb_slave._0670_",
  "u_ahb_slave._0671_",
  "u_ahb_slave._0674_",
  "u_ahb_slave._0675_",
  "u_ahb_slave._0677_",
  "u_ahb_slave._0678_",
  "u_ahb_slave._0679_",
  "u_ahb_slave._0680_",
  "u_ahb_slave._0682_",
  "u_ahb_slave._0683_",
  "u_ahb_slave._0684_",
  "u_ahb_slave._0685_",
  "u_ahb_slave._0686_",
  "u_ahb_slave._0687_",
  "u_ahb_slave._0688_",
  "u_ahb_slave._0691_",
  "u_ahb_slave._0692_",
  "u_ahb_slave._0693_",
  "u_ahb_slave._0875_",
  "u_ahb_slave._0876_",
  "u_ahb_slave._0877_",
  "u_ahb_slave._0878_",
  "u_freq_estimator._1443_",
  "u_freq_estimator._1444_",
  "u_freq_estimator._1447_",
  "u_freq_estimator._1448_",
  "u_freq_estimator._1452_",
]
