Placement of the one-lane block
===============================

Commit e95a170 (RTL of 016b8d0, flow of 36b5aa3), ``make place`` with 8
threads: synthesis, floorplan, scan flops, pins, power grid, M7 reservation,
spare cells, global and detailed placement with design-rule and setup repair.
Timing is at the slow corner with ideal clocks, scan flops and clock gates in,
5% derates (10% on the memories) and the 21 ps setup uncertainty.

=============================  =================
figure                         value
=============================  =================
die                            264.708 x 204.120 um
core                           262.548 x 201.960 um (1.3 to 1)
placed cells (no taps)         101,904
utilization of the core        65.8% (cells and taps 18,002 um2, memories 16,911 um2)
WNS / TNS, clk                 +37.4 ps / 0
worst hold (ideal clocks)      +23.4 ps
SLVT / LVT share of cells      13.9% / 31.0%, flops and clock gates RVT
phase-table address path       +422.0 ps
phase-table read path          +405.6 ps
frame-buffer read into merge   +389.3 ps
=============================  =================

The synthesized area was 32,397.7 um2 (cells 15,487.1 and memories 16,910.6),
so 62% gives a core of 52,254 um2, and 1.3 to 1 gives the outline above. Scan
flops and taps bring the cells to 65.8% of the core. The frame buffer forms the
north row (four face-to-face pairs, then the values macro), and the transform's
memories, the phase table, the map and the kernel spectra form the south row,
each under the stage it serves. The picture beside this record shows the cell density.

Without repair the placed WNS was -1.96 ps (TNS -5.7 ps). Buffering of
high-fanout nets and setup repair aimed at 25 ps of margin gave the figures
above. An aim of 50 ps reached +62.8 ps but raised SLVT to 20.9%, close to the
25% cap, so we kept 25 ps and left the rest of the margin to the clock tree.

The three worst paths each fill one stage with a multiplier or adder:

==============================================  =======  =====
path                                            slack    gates
==============================================  =======  =====
updater ``operand_y`` to ``product_high``       +37.4    21
transform ``u_twiddle1`` squarer                +41.2    22
kernel unit weight adder                        +40.3    14
==============================================  =======  =====

Worst path, from ``place-*/worst_clk.txt``::

  Startpoint: gen_lane[0].u_lane.u_updater.operand_y[9]$_DFF_P_
  Endpoint: gen_lane[0].u_lane.u_updater.product_high[89]$_DFF_P_
     4    4.3   34.0   77.1   77.1 v ...operand_y[9]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
     1    2.1   66.5   38.7  313.5 ^ _159064_/CON (FAx1_ASAP7_75t_SL)
     1    0.5   14.6   25.3  611.4 ^ _173096_/Y (AO22x1_ASAP7_75t_L)
                      -39.2  648.8   library setup time
                              37.4   slack (MET)

If the clock tree or routing takes more than about 35 ps, these are the paths
to split: a register on the carry-save sums before the final add in the
updater and the squarer, and one before the last add of the kernel weight.
The first two cost a cycle of latency, which the updater's gap budget (1,060
cycles to done) does not have today.

Not checked here: clock tree, routing, hold with real clocks, the shift mode's
timing, and the scan chains, which are not stitched yet (8 of the 25,912 scan
inputs are connected, those of the spare flops).
