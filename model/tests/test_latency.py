import numpy as np

import channel
import subsystem
from model_run import Run, full
from subsystem import MarfaCpr


def test_data_path_and_loop_latency():
    cycles = 200
    valid = full(cycles)
    valid[:10] = False
    traffic = channel.Traffic(11, valid, [64] * 8, [0.1 * k for k in range(8)], 1 / 2048)
    run = Run(8, traffic, loop=True, ki=32, kp=64)

    # Group n at the input port is seen at the output port on line n + 21.
    first = 10
    assert not run.out_valid[:first + 21].any()
    assert run.out_valid[first + 21:cycles + 21].all()
    assert not run.out_valid[cycles + 21:].any()

    # The first phasor needs two valid cycles: cycle 11 leaves P10 at edge 11 + 15.
    assert not run.trace.phasor_valid[:first + 17].any()
    assert run.trace.phasor_valid[first + 17].all()

    # A phasor loaded into P10 at edge e is used by the accumulator at edge e + 7
    # (F0 to F4 and the word register), which with P1 to P10 makes the 16-cycle loop.
    moved = np.flatnonzero(run.trace.phasor_im.any(axis=1))[0]
    used = np.flatnonzero(run.trace.fw_q.any(axis=1))[0]
    assert used - moved == 6


def test_ready_four_cycles_after_first_transfer():
    top = MarfaCpr(8)
    top.write(subsystem.FREQ_INIT, 0x1234)
    top.write(subsystem.CTRL, 1)
    top.land()
    quiet = [False] * 8
    for _ in range(3):
        top.step(quiet, top.in_data)
        assert not top.ready
    top.step(quiet, top.in_data)
    assert top.ready
    assert all(partition.fw_q == 0x1234 for partition in top.partitions)
    assert top.read(subsystem.STATUS) == 0b101
    assert top.read(subsystem.ACTIVE_CTRL) == 0x1234FF01
