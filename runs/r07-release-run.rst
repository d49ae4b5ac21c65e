Release run
===========

This run takes both designs through sign-off in one command. ``make signoff
SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 2cc6749 with an
empty ``build/`` and only the tools' paths in its environment. It rebuilt the
frozen design from synthesis to GDS, ran our own checks and then ``signoff
run`` on it at the release bars, which compare its figures with the record in
``runs/signoff.csv``. After that it applied the late change's patch to a
copy, ran the ECO stage on the frozen routed database, built the ECO's views
and ran the ECO's own checks and a recorded ``signoff run`` of the ECO
configuration. The ECO could not go to the release bars in the same run,
because a release compares with a record and the ECO had none yet.

What changed in the ECO stage
-----------------------------

The ECO had never had a whole sign-off run. Two faults were known from its
partial checks: 54 clock pins of new registers at 0.342 ns of slew against
0.32 ns, and +0.8 ps of hold at the fast corner in the flow, against the 10
ps margin.

**Frozen leaves.** The hold path ran between two frozen scan flops
(``u_list.gen_entry[80].stored[7]`` into the scan input of
``value_enable``). Its capture leaf, a BUFx4f, had gained six new registers
and gone from 7 loads and 6.1 fF to 13 loads and 21.3 fF. Its slew rose from
12.6 to 37.8 ps and its delay by 13 ps, and the slower edge raised the flop's
hold time from 2.1 to 8.4 ps. The same path had +19.9 ps in the frozen
layout. The ECO now gives each leaf that is nearest to new registers a new
buffer of its driver's kind, fed from the driver's input net, and hangs the
new registers on that (37 buffers beside 34 leaves).

**New clock gates.** With that fixed, the worst hold path went into a new
snapshot register whose clock arrived at 700 ps at SS against 380 ps at its
launch flop. The new ICGx1 had been placed by its enable, far from its
registers, and drove 15 fF of wire with a slew of 234 ps. New gates now sit
in the middle of their registers.

**Hold on frozen nets.** One frozen endpoint, the scan input of
``u_config_cdc.step[14]``, stayed at +7.1 ps, because repair may not touch
the frozen net into it. The ECO opens the nets into endpoints under the
margin for one more hold pass.

=====================================  ==========  ==========  ==========  ==========
the flow's extracted timing            before      leaves      gates       hold pass
=====================================  ==========  ==========  ==========  ==========
setup, SS                              +3.9 ps     +4.9 ps     +6.1 ps     +2.9 ps
hold, SS                               +17.5 ps    +6.2 ps     +18.2 ps    +18.3 ps
hold, FF                               +0.8 ps     +6.6 ps     +7.2 ps     +11.5 ps
=====================================  ==========  ==========  ==========  ==========

The last column is commit 0480346, at six threads beside the other runs and
at eight in the release run, with the same figures. The worst setup path of
the ECO is ``u_updater.scale_valid[1]`` into ``scale_low[29]``, which now
runs through the new select, and it moves by a few picoseconds with the
routing. Before the release run the ECO layout of the "gates" column passed
``--only electrical,slack,clocks`` (setup +11.7 ps, hold +6.9 ps, and the
slew rows of the pending list caught nothing), and that of the last column
passed ``--only frozen,placement,routing``.

Frozen design
-------------

The frozen layout came out byte for byte as in the closing run (the same
DEF checksum), and so did every figure. Our own checks::

  check_route: 0 unrouted nets, 0 router violations, setup 11.31 ps, hold 12.94 ps, fast-corner hold 12.94 ps
  check_targets: slvt 16.0% 25% PASS
  check_targets: utilization 69.5% 80% PASS
  check_targets: m7_reserved_tracks 0 0 PASS
  check_targets: clk_port_spread 11.0ps 21ps PASS
  equiv: mode replace, exit 0 after 56 s
  equiv: mode reset, exit 0 after 49 s
  SCAN SHIFT PASS: 12 chains, 6477 shift cycles
  RESET X PASS: 600 clk and 53 ring_clk edges after the release
  gate-sim-probe: both bad cases failed as they must

The sign-off report's last lines, at the release bars::

  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS augite_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +15.7 ps (SS), hold +28.1 ps (SS) and +9.3 ps (FF), IR drop VDD 1.96%
and VSS 2.13%, power 144.3 mW, 121,564 routed cells, DRC 0.

ECO
---

The ECO stage gave the same layout and figures as at six threads::

  eco: 37 clock buffers beside 34 leaves
  eco: 288 new flops stitched, 96 of them into the ring tail of chain 11; chains of 2159 to 2255 flops, 4.4% apart
  eco: 1 frozen nets opened to hold repair
  eco: 0 router violations with the fill
  eco_timing: setup WNS 2.9 ps, TNS 0.0 ps, hold 11.5 ps, hold TNS 0.0 ps
  check_eco_moves: 128920 standard cells in the frozen layout, fill aside: 0 moved, 0 resized, 145 removed, 0.11% against 3%
  check_eco_moves: 1613 new cells
  equiv: mode replace, exit 0 after 63 s
  equiv: mode reset, exit 0 after 63 s

The sign-off report's last lines for the ECO configuration::

  PASS  frozen       5 of 5 items passed
  PASS  slack        42 of 42 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        11 of 11 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS augite_cfr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  ==============  ==============
figure                            frozen          ECO
================================  ==============  ==============
setup slack, SS                   +15.7 ps        +8.8 ps
hold slack, SS and FF             +28.1, +9.3 ps  +25.2, +9.3 ps
clock skew, port skew             28.0, 12.5 ps   144.7, 13.6 ps
routed cells                      121,564         123,032
utilization                       69.5%           69.9%
IR drop, VDD and VSS              1.96%, 2.13%    1.96%, 2.13%
power, typical corner             144.3 mW        144.5 mW
mutants, coverage                 28/30, 20/20,   28/30, 20/20,
                                  100%            100%
================================  ==============  ==============

The whole run took 273 minutes. The ECO's setup gained 5.9 ps between the
flow and sign-off, where the frozen design's gained 4.4 ps. The fast-corner hold of +9.3
ps is the frozen design's own worst path, the packer's write data into a
frame-buffer memory. The clock skew figure rose, most likely
because the new gated registers hang one clock gate and one buffer below a
leaf-level net, which does not match the tree's insertion delay. We did not
trace it further. Timing meets with it, and it is listed as open in the
README.

After the run, ``make eco-scan-shift`` passed on the ECO's routed netlist
(12 chains, 6,765 shift cycles), and ``scripts/check_targets.py`` was run by
hand on the ECO's DEF for its layout items: SLVT 15.9%, utilization 69.9%
and no wire on the reserved M7 tracks.

Not run or not claimed
----------------------

The memories have a typical view only, so every timing figure that touches
one is an estimate, and the IR drop rests on the memories' estimated powers
and the assumed bumps. The DRC deck ran on the windows that the sign-off
command chooses. The ECO was not run at the release bars,
since its record did not exist before this run. ``make signoff`` runs no
scan-shift simulation of the ECO, and the target script's clock items were
not judged on the ECO.
