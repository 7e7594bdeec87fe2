# Repairs of the layout tool also buffer nets into and over hardened blocks against
# crosstalk, which no limit asks for. At the top those buffers crowd the bank regions
# until the rows there run out, so these cures are turned off.
set_signoff_parts -noise_cures 0
