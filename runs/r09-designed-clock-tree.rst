Designed clock structure, first routed layout
=============================================

Release 1.0's ``clk`` tree reaches the port registers 400.5 ps after the pin
at the slow corner. We looked for where that time goes, tried four ways of
building a shorter tree at the clock-tree stage, and routed the one that the
flow now builds with ``CLOCK_STRUCTURE = designed`` (commit 567ea08). The
builder's tree stays the default.

Where the insertion goes
------------------------

The scan-stage netlist has 25,454 ``clk`` sinks behind 701 clock gates. One
gate, the transform's, drives 14,448 flops spread over the whole die, and 409
small gates made by synthesis sit below the large ones. The tree builder puts
the transform's gate at one point and fans out below it in four levels, and
pads every other branch to that depth. Its own report says so::

  [WARNING CTS-0927] clk reaches a clock gate or divider 308.4 ps before its last register.

A stage costs more than we had assumed. At 0.63 V an RVT BUFx24 at 23 fF takes
48 ps, so seven or eight stages already give 350 to 400 ps.

Attempts at the clock-tree stage
--------------------------------

All figures are the stage's own estimates at the slow corner, read before
timing repair.

==========================================================  =================
attempt                                                     port registers
==========================================================  =================
release 1.0, the builder's tree                             427 to 435 ps
gates copied by region, the builder's tree from the pin     418 to 433 ps
gates copied by region, own taps, builder below each tap    445 to 454 ps
own trunk to 11 taps, builder below each tap                389 to 427 ps
own trunk, branches and leaves, RVT trunk                   345 to 390 ps
the same with an LVT trunk and taps                         295 to 337 ps
the same after balancing by sizing (the flow's version)     311 to 353 ps
==========================================================  =================

The builder's trees kept their skew near its 20 to 30 ps bound (16 ps at most
under one tap when it built below our taps). Our own branches and leaves
spread the sinks over about 106 ps before balancing.

Copying the gates alone does not shorten the tree, because the builder still
pads to its deepest branch. Under a tap of its own it makes three or four
levels below each gate copy, with ICGx1 copies driving a single buffer. Our
own structure puts every sink six stages below the pin. The upper four
stages in LVT save about 50 ps. Balancing by sizing brings the taps' means
within 44 ps of each other but leaves single leaves far out, and two more
rounds of leaf sizing made it worse (leaves sized up load their branch,
which then makes every leaf under it late), so the flow keeps two.

Routed layout
-------------

The route stage of the same run (``make route CLOCK_STRUCTURE=designed``)::

  global_route: before repair, setup -66.8 ps, hold -14.9 ps
  global_route: hold repair added 3224 cells
  route: 0 router violations with the fill
  route: 0 unrouted nets
  cells: 116737 placed, SLVT 14.5% (16963), LVT 25.3% (29578)
  route: port registers clock arrival mean 309.0 ps, 303.2 to 326.4 ps over 181 pins
  route: frame buffer clock arrival mean 331.0 ps, 315.2 to 340.4 ps over 8 pins
  route: extracted, setup WNS -8.6 ps, TNS -34.7 ps, hold 13.1 ps, hold TNS 0.0 ps
  route: taps' mean sink arrivals 296.0 to 335.5 ps, spread 39.6 ps

==========================================  =================  ==================
figure (flow, slow corner)                  release 1.0        designed
==========================================  =================  ==================
insertion at the port registers             400.5 ps           309.0 ps
spread at the port registers                11.0 ps            23.2 ps
frame buffers, phase table                  485.4, 484.1 ps    331.0, 345.6 ps
clock buffers, gate copies                  2,525, none        1,383, 129
before repair at the clock-tree stage       -252.8, -152.0 ps  -201.9, -90.0 ps
hold repair, clock-tree stage               10,251 cells       5,014 cells
hold repair, global route                   2,621 cells        3,224 cells
cells after routing                         121,564            116,737
setup, hold after routing                   +11.3, +12.9 ps    -8.6, +13.1 ps
==========================================  =================  ==================

The hold repair counts are the cells that the stage's two hold repairs add,
both runs counted the same way in the flow log. Over both stages the designed
structure takes 8,238 cells against 12,872, 64%, where release 1.1 asks for
half. The release record's figure of
about 4,400 was counted another way and does not compare.

The worst setup path runs from ``u_updater.scale_valid[1]`` to
``u_updater.scale_low[28]``. Its launch clock arrives at 381.4 ps and its
capture clock at 281.3 ps, so 100 ps of skew inside the updater costs the
path, where the builder's tree had balanced both ends. The cause is the
spread of single leaves under one tap, up to 146 ps (``second_south``, 249.5
to 395.6 ps), which the sizing cannot close.

The builder's structure, built at the same commit as the default, gave a
routed DEF identical to release 1.0's (MD5 9753fa628c81e223...), so the
option leaves release 1.0 as it was.

The picture ``runs/clock_tree.png`` shows the trunk's and the taps' nets of
this layout over the floorplan, drawn by ``flow/clock_image.tcl``.

Not done
--------

No sign-off run was made with the designed structure, so its clock power is
not known. The ECO's clock point is not built and the ECO was not run on the
designed structure. Scan is not stitched again after the tree. The next step
is the balance inside a tap: branches of equal load and reach, and the early
leaves padded by a delay cell instead of by size.
