Ring clock spread in the ECO
============================

This record covers two runs. The first, ``make release`` in a fresh clone of
commit a02d248 with an empty ``build/``, took both designs through sign-off
at the release bars. It was also the first ``make signoff`` to run the
scan-shift simulation, the four-state reset simulation and the target check
on the ECO layout, and the target check found a miss there. The second ran
the ECO again after the fixes, at commit 03caa12.

Release run at a02d248
----------------------

The frozen design came out byte for byte as before (the same DEF checksum)
and passed everything. Both sign-off runs ended in SIGNOFF PASS at the
release bars, where the record check compares the main figures with
``runs/signoff.csv``::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS augite_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  SIGNOFF PASS augite_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equalled the release run's (run record "Release run"). On the
ECO layout, the scan shift (12 chains, 6,765 shift cycles), the reset from
X, both equivalence proofs and the move count passed, but the target check
did not::

  check_targets: clk_port_spread 10.5ps 21ps PASS
  check_targets: ring_clk_port_arrival 154.1ps - INFO
  check_targets: ring_clk_port_spread 24.0ps 21ps FAIL

So ``make release`` failed, and the ECO was not signed off at that commit.
The target check bounds the spread at the ring's port registers by the
spread over every flop of the ring node. The sign-off command's own port
skew at the ring's 345 port registers was 13.6 ps, within its bar of 400 ps
at 8 ns.

Diagnosis
---------

We read the clock arrival of each of the ring node's 267 flops at the slow
corner, in the frozen and in the ECO layout, grouped by the tree net that
clocks them.

=============================  =============  =============  =============
ring node flops (count)        frozen         a02d248        dd1bc69
=============================  =============  =============  =============
leaves 3 to 6 (11)             139.3-140.1    139.9-140.7    140.0-140.8
leaves 8 to 19 (79)            141.2-143.7    150.8-153.9    148.5-151.5
leaves 21 to 32 (81)           142.2-144.1    159.3-161.9    149.0-151.9
behind clock gates (48)        143.0-147.1    143.5-155.1    143.6-154.1
new registers (48)             (none)         142.1-163.9    146.3-155.6
all                            139.3-147.1    139.9-163.9    140.0-155.6
=============================  =============  =============  =============

Arrivals are in ps. Frozen registers that the ECO never touched arrived up
to 18 ps later. The ECO hung new registers on a new buffer beside each leaf
that was nearest to them, fed from the leaf driver's input net, so that no
frozen leaf gained a load. The new buffers did load the input nets instead:
22 of the 37 sat on the two ring nets that feed leaves 8 to 32, 14 leaves
each, and every leaf below those nets slowed by 10 to 18 ps. The new registers' own arrivals
spread further, because some buffers drove one or two registers far from
their leaf.

The same cause shows in the clock skew figure of the sign-off report, 144.7
ps against 28.0 ps in the frozen design. There it is the new clock gates,
which take their clock at leaf level and add a gate and a buffer, so that
their 144 registers arrive 80 to 130 ps after the rest of the ``clk`` tree.
Timing meets with it, and it is left as it is (see below).

Attempts
--------

Each attempt ran the ECO stage on the frozen routed database, about four
minutes, and was judged by the flow's extracted timing and the target check.

=====================================  ==========  ==========  ==========  ==========
the flow's figures                     a02d248     attempt 1   dd1bc69     03caa12
=====================================  ==========  ==========  ==========  ==========
ring node spread                       24.0 ps     21.6 ps     15.6 ps     14.8 ps
``clk`` port register spread           10.5 ps     21.5 ps     10.5 ps     10.5 ps
setup, SS                              +2.9 ps     +5.7 ps     +4.6 ps     +5.7 ps
hold, SS                               +18.3 ps    +0.1 ps     +18.6 ps    +19.4 ps
hold, FF                               +11.5 ps    +6.8 ps     +11.5 ps    +12.9 ps
slew over the limit                    0 pins      (not read)  3 pins      0 pins
new gated registers, latest arrival    534 ps      460 ps      526 ps      (not read)
=====================================  ==========  ==========  ==========  ==========

Attempt 1 shared the new buffers between the leaves under one input net,
twelve registers to a buffer, and also took each new clock gate's clock from
the tree net whose arrival came nearest to the leaf's less 90 ps, the delay
of the gate and its buffer. The gated registers came 74 ps closer to the
rest, but the gates' pins and wires on those upper nets slowed their frozen
subtrees. A frozen port register (``u_packer.event_profile[0]``) then took
its clock 50 ps late, its input path from ``map_profile[0]`` kept only 0.1 ps
of hold, and the ``clk`` port registers spread 21.5 ps. We dropped the
gates' part.

Commit dd1bc69 keeps only the sharing, in groups of eight neighbouring
registers, each buffer beside the leaf driver nearest to its group. The two
ring nets now carry 5 and 7 new buffers instead of 12 and 10 (30 new buffers
in all, against 37), the frozen ring leaves move by 5 to 8 ps, and the new
registers arrive among them. Every own check on that layout passed, and we
started its recorded sign-off run. Its electrical check failed after 22
minutes, and we stopped the run there::

  FAIL  electrical   11 of 13 items passed, 1306 s
        fail slew/func/SS: 3 pins over; worst eco_128897/B2 0.3581 ns (at most 0.32), u_config_cdc.step_2[11]$_DFFE_PP_/SI 0.353 ns (at most 0.32)

The net is a new one, from ``u_sequencer.snapshot_step_4[0][9]`` to a new
gate and to the scan input of a new register that it feeds in the chain.
Its driver is an SDFHx1. The flow's own limit report had the same three pins,
but nothing in the ECO stage's log showed them. Repair judges slew on global
routes, which read low here, so commit 03caa12 gives it a margin of 20 ps,
and the ECO's timing session now prints the count of slew and capacitance
violations::

  eco_timing: 0 slew and 0 capacitance violations
  eco_timing: setup WNS 5.7 ps, TNS 0.0 ps, hold 12.9 ps, hold TNS 0.0 ps
  eco_timing: ring node clock arrival mean 149.6 ps, 140.0 to 154.8 ps over 267 pins
  check_targets: ring_clk_port_spread 14.8ps 21ps PASS
  check_eco_moves: 128920 standard cells in the frozen layout, fill aside: 0 moved, 0 resized, 145 removed, 0.11% against 3%
  SCAN SHIFT PASS: 12 chains, 6765 shift cycles
  RESET X PASS: 600 clk and 53 ring_clk edges after the release

ECO run at 03caa12
------------------

``make signoff-eco`` ran in a clone of dd1bc69, brought to 03caa12, whose
``build/`` began empty. It rebuilt the frozen design (the same DEF checksum
as at a02d248) and the ECO, ran our own checks on the ECO and then a
recorded sign-off run of the ECO configuration::

  check_eco_moves: 128920 standard cells in the frozen layout, fill aside: 0 moved, 0 resized, 145 removed, 0.11% against 3%
  check_targets: ring_clk_port_spread 14.8ps 21ps PASS
  equiv: mode replace, exit 0 after 29 s
  equiv: mode reset, exit 0 after 32 s
  SCAN SHIFT PASS: 12 chains, 6765 shift cycles
  RESET X PASS: 600 clk and 53 ring_clk edges after the release
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF PASS augite_cfr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv`` at commit 7dd0c70, and ``make
signoff-eco ECO_SIGNOFF_FLAGS=--release`` then ran in the same clone at that
commit. It ran our own checks again, with the same results, and ended::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS augite_cfr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

================================  ==============  ==============
ECO figure                        a02d248         03caa12
================================  ==============  ==============
setup slack, SS                   +8.8 ps         +11.8 ps
hold slack, SS and FF             +25.2, +9.3 ps  +24.7, +9.3 ps
clock skew, port skew             144.7, 13.6 ps  135.7, 12.0 ps
ring port skew (sign-off, SS)     13.6 ps         8.9 ps
ring node spread (own check)      24.0 ps         14.8 ps
new cells, removed cells          1,613, 145      1,595, 145
routed cells                      123,032         123,014
IR drop, VDD and VSS              1.96%, 2.13%    1.96%, 2.13%
power, typical corner             144.5 mW        144.5 mW
================================  ==============  ==============

The fast-corner hold of +9.3 ps equals the frozen design's, whose worst path
is the packer's write data into a frame-buffer memory.

Not run or not claimed
----------------------

The frozen design was not signed off again at 03caa12, since nothing that
builds it changed. The frozen DEF that ``make signoff-eco`` rebuilt there has
the same checksum as in the a02d248 run. The new clock gates' registers
still arrive late, so the clock skew figure stays high. The memories have a
typical view only, so every timing figure that touches one is an estimate.
