Runs
====

Each row is one build of the block at the slow corner. Synthesis figures are
synthesis's own estimate with wires by fan-out, placement figures are with
ideal clocks, and routed figures are from extracted wires with the clock
trees, with hold at the fast corner. Overflow is the last global route's, in
tracks, and DRC the router's own count.

=====  =======  =============  =====  =======  ==========  =======  ====  ======  ========  ===
run    commit   stage          LANES  cells    area um2    WNS ps   TNS   hold    overflow  DRC
=====  =======  =============  =====  =======  ==========  =======  ====  ======  ========  ===
r01    64decad  synthesis      2      193,441  62,681      -56      n/a   n/a     n/a       n/a
r01    64decad  synthesis      1      97,432   32,044      -53      n/a   n/a     n/a       n/a
r02    e95a170  placement      1      101,904  52,025      +37.4    0     +23.4   n/a       n/a
r03    e2f9ee9  route, GDS     1      116,320  52,025      +10.5    0     +5.5    1         0
r04    e2f9ee9  sign-off       1      116,320  52,025      -393     n/a   -252    n/a       n/a
r05    5d90dca  route, GDS     1      117,118  53,024      +12.6    0     +1.7    1         0
r05    5d90dca  sign-off       1      117,118  53,024      +18.4    0     +0.06   n/a       0
r06    74300e4  route, GDS     1      121,564  53,024      +11.3    0     +12.9   0         0
r06    74300e4  sign-off       1      121,564  53,024      +15.7    0     +9.3    n/a       0
r07    2cc6749  sign-off       1      121,564  53,024      +15.7    0     +9.3    n/a       0
r07    2cc6749  ECO, route     1      123,032  53,024      +2.9     0     +11.5   0         0
r07    2cc6749  ECO sign-off   1      123,032  53,024      +8.8     0     +9.3    n/a       0
r08    a02d248  sign-off       1      121,564  53,024      +15.7    0     +9.3    n/a       0
r08    a02d248  ECO sign-off   1      123,032  53,024      +8.8     0     +9.3    n/a       0
r08    03caa12  ECO, route     1      123,014  53,024      +5.7     0     +12.9   0         0
r08    03caa12  ECO sign-off   1      123,014  53,024      +11.8    0     +9.3    n/a       0
r09    567ea08  route, GDS     1      116,737  53,024      -8.6     -35   +13.1   2         0
r10    f9e2f5a  route, GDS     1      111,406  53,024      +11.5    0     +14.5   3         0
r11    f9e2f5a  sign-off       1      111,406  53,024      +15.2    0     +10.8   n/a       0
r12    75558f8  route, GDS     1      111,518  53,024      +16.0    0     +13.2   1         0
r12    75558f8  sign-off (3)   1      111,518  53,024      +20.4    0     +12.7   n/a       n/a
r12    5160640  ECO, route     1      112,798  53,024      +11.1    0     +8.1    n/a       0
r12    9c7ffe1  route, GDS     1      111,187  53,024      +10.6    0     +7.2    2         0
r12    9c7ffe1  sign-off (4)   1      111,187  53,024      +15.1    0     +13.8   n/a       n/a
r12    9c7ffe1  ECO, route     1      112,455  53,024      +4.8     0     +13.0   n/a       0
r13    9fa7d61  sign-off       1      111,187  53,024      +15.1    0     +13.8   n/a       0
r13    9fa7d61  ECO, route     1      112,418  53,024      +8.6     0     +7.0    n/a       0
r13    9fa7d61  ECO sign-off   1      112,418  53,024      +12.9    0     +13.0   n/a       0
r13    99b219c  ECO, route     1      112,438  53,024      +5.7     0     +12.8   n/a       0
r14    4390952  route          1      112,111  53,024      +5.7     0     +6.3    1         0
r14    3951f53  mend, route    1      111,186  53,024      +10.6    0     +7.2    n/a       0
r14    3951f53  ECO, route     1      112,437  53,024      +1.9     0     +12.6   n/a       0
r15    2eeb274  sign-off       1      111,186  53,024      +15.1    0     +13.8   n/a       0
r15    2eeb274  ECO sign-off   1      112,437  53,024      +6.5     0     +12.9   n/a       0
=====  =======  =============  =====  =======  ==========  =======  ====  ======  ========  ===

Area is the synthesized cell and memory area for synthesis and the core area
for placement. The synthesis WNS is the clock miss that synthesis estimates
for the finished layout, before any repair.

Records: r01 is "First synthesis" (cell count and the number of lanes), r02
is "Placement of the one-lane block" (floorplan and placed timing), r03 is
"First route" (scan, clock trees, routing and GDS), r04 is "First sign-off
run" and r05 is "First full pass" (the first whole sign-off run that
finished, at RTL freeze) r06 is "Closing run" (the denser grid, hold
at both corners and the lockup bound, signed off by one ``make signoff``) and
r07 is "Release run" (the ECO's clocks and hold, and both designs through one
``make signoff``), r08 is "Ring clock spread in the ECO" (both designs at
the release bars, and the ECO's clock buffers shared) and r09 is "Designed
clock structure, first routed layout" (``CLOCK_STRUCTURE = designed``, which
is not the default build; the route row is the flow's own report, and the
overflow is the last global route's 2 tracks), r10 is "Designed clock
structure, closure and the ECO on it" and r11 is "Sign-off of the designed
clock structure" (``make signoff CLOCK_STRUCTURE=designed``, SIGNOFF FAIL on
clocks and rtl). r12 is "Designed clock structure: sign-off's clock checks, clock
power and the default build": its route rows are the flow's own reports
(75558f8's the same as the default build's of 96d82f3); its sign-off rows are the sign-off
command's clocks, slack and power checks alone at 75558f8 and with the rtl
check at 9c7ffe1 (all passed), not whole runs; the 75558f8 layout holds the
fault that 9c7ffe1 mends;
its ECO rows are the ECO stage's own timing, with hold from the fast-corner
session, and the ECO's global routes are incremental, so no overflow of a
whole route is reported. r13 is "ECO clock point, and the recorded sign-off run of
release 1.1": its sign-off rows come from the recorded ``make signoff`` in a
fresh clone of 9fa7d61, where the frozen design ended in SIGNOFF PASS and the
ECO in SIGNOFF FAIL on its goal of no resized frozen cell (everything else
passed); its ECO route rows are the ECO stage's own timing with hold from
the fast-corner session, the last (attempt F of the record) for the ECO
without the resized clock point buffer. r14 is "map_ready on clock edges, as
an ECO of the frozen design": its 4390952 row is the new run of the frozen
design that was not kept, its mend row the frozen design's ECO on the routed
database of r12, and its ECO row the late change on that database, each with
hold from the fast corner's own session. r15 is "Recorded sign-off run of commit 2eeb274":
its rows are the sign-off command's worst setup and hold over all corners
in the recorded ``make signoff`` of a fresh clone, where the ECO ended in
SIGNOFF PASS and the frozen design in SIGNOFF FAIL on the equiv check's
memory inputs alone. The r04
figures are the sign-off command's worst setup (a scan lockup
path in ``func``) and worst hold (the ring reset pin in ``shift``) over all
corners; every functional path else meets.

The r05 route row is the flow's own report (hold at the fast corner), and the
r05 sign-off row is the sign-off command's worst setup (``func``, SS) and
worst hold (``func``, FF) over every mode and corner. Its DRC figure is the
sign-off DRC deck's count. The area there is the frozen core.

The r06 rows come from the ``make signoff`` run of a fresh clone of commit
74300e4. Its route row is the flow's own report and its sign-off row the
sign-off command's worst setup (``func``, SS) and hold (``func``, FF).

The r07 rows come from the release run, ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 2cc6749 (run record
"Release run"). The frozen design's layout there is byte for byte the one of
r06, so only its sign-off row is repeated. The ECO route row is the ECO
stage's own extracted timing on the frozen database, and the ECO sign-off row
the sign-off command's worst setup and hold of the ECO configuration.

The r08 rows at a02d248 come from ``make release`` in a fresh clone, where
both designs passed at the release bars with the figures of r07, and the
ECO missed the target check's ring clock spread. The rows at 03caa12 are the
ECO stage's own timing and the ECO's recorded sign-off run after the fix.
