augite-CFR implementation plan
==============================

augite-CFR is a flat ASAP7 block that takes one 4K OFDM symbol at a time from
the QAM mapper, runs up to four tone-reservation iterations on it and streams
the result to the cyclic-prefix inserter. Each lane serves one channel, and
the block is built with one lane (``LANES = 1``). It runs at 1.41 GHz
(``clk``, 709 ps). Synthesis gives 97,432 cells and 19 SRAM macros (run record
r01), and the first placement 101,904 cells. This plan adds the floorplan,
clocking, power and the budgets behind them to the specification. The ports
and registers are in the interface description.

Block diagram
-------------

Tones enter the lane on the west edge and go to the packer, which collects
four tones into a 128-bit word and writes it into one of the lane's two
frame-buffer slots. Each slot is four 256x128 macros, one per quarter of the
symbol. While the mapper fills one slot, the lane iterates on the other.

For a pass, the sequencer reads the four quarters in step. The merge replaces
each reserved tone by its current value from the lane's 256x32 value macro
and hands four tones a cycle (n, n+1024, n+2048, n+3072) to the transform.
The transform's first stage pair works on those four, and ten radix-2 stages
with delay lines follow, giving two samples a cycle in bit-reversed order. In
an iteration the samples go to the peak search, which keeps the eight largest
above the clip level. The updater then reads the phase table once a cycle,
accumulates each reserved tone's correction, scales it by the kernel weight
and writes the value back. After the last iteration the final pass sends the
transform's output east on ``cp_``.

Two units serve every lane: the kernel unit (the kernel-spectra macro and the
step multiply) and the map unit (the reserved-tone map macro). In the
one-lane floorplan they stand at the east end of the south edge beside the
updater's phase table. The ring node, on ``ring_clk``, sits near the middle
of the south edge with the three clock-domain crossings: the configuration
and the table words towards ``clk``, and the status back.

Number of lanes
---------------

The block's requirements plan two lanes of about 40,000 cells each, about
85,000 cells in all, and accept ``LANES`` from 1 to 2. Synthesis at commit
64decad gave 193,441 cells (50,653 registers) at ``LANES = 2`` and 97,432
cells (25,908 registers) at ``LANES = 1`` (run record r01). Two lanes are
above the limits' ceiling of 170,000 cells and above the about 110,000 cells
that the sign-off command handles on this machine in one level.

We therefore build one lane, which is the RTL's default, lies inside the
accepted range and comes nearest the planned 85,000 cells. The planned size
is corrected to about 97,000 synthesized cells and 19 memories (the 17 of the
lane and the two shared ones). Nothing was padded or cut to reach it.

A lane is about 94,000 cells rather than 40,000. The transform alone is
56,325 cells, because its ten complex multipliers take about 28,000 and its
delay lines under 128 samples are 8,128 flops. The units at ``LANES = 1``,
counted in a build that keeps the module boundaries (run record r01):

=========================  =======  ======
unit                       cells    flops
=========================  =======  ======
transform                  56,325   14,517
updater and excess         15,053   2,624
peak search                7,421    1,398
merge                      4,902    2,198
reserved-tone list         4,205    2,642
kernel unit                2,158    384
list build                 1,899    554
ring node                  624      219
crossings (three)          1,297    529
map unit, packer, other    2,830    843
=========================  =======  ======

The RTL still builds two lanes, and the ports, the registers and the shared
slots keep their two-lane form, so lane 1 appears in the interface
description as the general case. The floorplan scripts are written for one
lane and stop on a second lane's memories.

Transform on the macros
-----------------------

The 4,096-point transform is six radix-2\ :sup:`2` stage pairs, twelve radix-2
stages. A two-path feedforward pipeline normally needs a delay, switch and
delay commutator in front of every stage, to bring sample n and sample
n + span together. For stage pair 1 the frame buffer does that job itself.
The four quarters sit in four macros that are read in the same cycle, so the
tones n, n+1024, n+2048 and n+3072 arrive together and stage pair 1 needs no
delay line at all. Each word is read twice a pass, once for the first half
(path A gets ``v0``, path B ``v1``) and once for the second (``v2`` and
``v3``).

Stages 3 to 12 have spans of 512 down to 1 and need a line of that length on
each path:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - stage
     - samples a path
     - first line
     - second line
   * - 3
     - 512
     - ``u_delay512_a``, 256x64 single-port
     - ``u_delay512_b``, 256x64 single-port
   * - 4
     - 256
     - ``u_delay256_a``, 256x64 single-port
     - ``u_delay256_b``, 128x64 two-port
   * - 5
     - 128
     - ``u_delay128_a``, 64x64 two-port
     - ``u_delay128_b``, 64x64 two-port
   * - 6 to 12
     - 64 down to 1
     - flops
     - flops

A path brings one sample a cycle and a 64-bit word holds two, so a
single-port line writes a word in one cycle and reads one in the next. The
512-sample line fills all 256 words, and the 256-sample lines use 128. The
flop lines hold 2 x (64 + 32 + ... + 1) = 254 samples a lane, 8,128 flops. A
path's lines add up to 512 + 256 + ... + 1 = 1,023 samples, which is the
transform's delay in a pass.

Had the frame buffer supplied only the first stage, the lines would start at
1,024 samples and need 3,584 samples of macro against the 2,048 listed (the
design review, row R1).

Twiddle read schedule
---------------------

Only stage pair 1 reads the twiddle macro. It needs ``W1 = W(n)``, ``W2`` and
``W3`` for n from 0 to 1023, in both halves of the pass. The macro is read
once a cycle at ``fold(n) >> 1``, and two pipelined complex multipliers form
``W2 = W1 x W1`` and ``W3 = W2 x W1``. In the first half path A carries
``v0``, which needs no twiddle, and path B takes ``W2``. In the second half
path A takes ``W1`` and path B ``W3``. One read a cycle therefore serves both
paths, and the macro is never asked for two words at once. For n = 512 the
fold asks for entry 512, which the read logic replaces by the 45-degree
constant. The later stages take their twiddles from constant tables in logic.

The updater's phase table is a separate macro with the same layout. Its
address register drives the macro directly and its read data goes straight
into the complex multiplier's input register, because both paths cross the
thinned macro channels and have only one cycle. At the first placement the
address path has 422.0 ps of slack and the read path 405.6 ps. Both rest on
ideal clocks and the memories' typical-only timing, so they are estimates.

Merge and reserved tones
------------------------

When a symbol's processing starts, the lane copies its profile's reserved
tones from the shared map into a local list in merge order (by ``t & 1023``,
then quarter) and clears the values. The build reads the 128 map words on its
own slot cycles (256 cycles), merges the four quarter runs (128 cycles) and
writes 128 zero values, which fits the 600 cycles that the specification
allows. The lane's testbench measures 427 cycles for the longest build.

In a pass the merge fetches values one a cycle in list order into a 16-entry
queue, starting 16 cycles before the first read and never more than 16 ahead
of use. A value is usable two cycles after its fetch. A pass reads four tones
a cycle, so up to four reserved tones can fall in one cycle, and the queue
has to have fetched them in advance. From the fetch rule, a need r that comes
16 or more places after a need i is fetched no earlier than
``c_i + 1 + (r - i - 16)``, so it is in time when ``r - i <= c_r - c_i + 13``.
In words, a map is supported when no L consecutive values of n carry more
than L + 13 reserved tones. The values of n are taken modulo 1024, because
the second half of a pass meets the list again right after the first.

The densest supported map under this rule puts four tones at each of
n = 0 to 3 (tones 0 to 3, 1024 to 1027, 2048 to 2051 and 3072 to 3075), two at
n = 4 (tones 4 and 1028) and one at each n from 5 to 114 (tones 5 to 114),
128 tones in all. Moving any tone of it to a smaller n makes one value late.
Pairs n, n+2048 at consecutive n are supported for at most 13 pairs, so the
64-pair map overruns, and a map of 128 tones in a row in one quarter never
does. A late value merges as zero and the symbol counts one map overrun, as
the reference model does.

Cycle budget
------------

All figures are cycles of ``clk`` for one lane. The derivations below are the
estimates that the plan was built on. The lane's testbench measures the real
figures, which are given beside them.

**Pass**, from the first sample into the transform to the last out of the
peak search: 2,048 read cycles, plus 1,023 cycles of delay lines, plus about
80 cycles of pipeline (merge registers, stage pairs, twiddle multipliers,
output saturation and the peak compare, an estimate). That is about 3,150.
The RTL's pass is exactly 3,110 cycles from the first frame-buffer read to
the peak search's result, as the specification states, and the testbench
confirms it.

**Gap**, from the last sample out of the peak search to the next pass's first
sample in:

=================================================  ========
step                                               cycles
=================================================  ========
peak search settles its eight peaks                4 (estimate)
excess unit and updater start                      up to 36 (estimate)
phase-table reads, 128 tones x 8 peak slots        1,024
merge prefetch lead before the next pass           16
total                                              about 1,080
=================================================  ========

The limit is 1,100. The updater's own budget (done within 1,060 cycles of
its start) covers the second and third rows and the multiply-accumulate
tail. The testbench measures the updater done 1,060 cycles after its
start for 128 tones, and a gap of 1,077 cycles.

**Symbol**, from the start of the list build to the final pass's last
sample: 600 + 16 + 4 x (3,150 + 1,080) + 3,150 = 20,686, about 20,700 against
the limit of 25,200. With the measured build, pass and gap it is
427 + 16 + 4 x (3,110 + 1,077) + 3,110 = 20,301. The shortest symbol period
is 20.94 us, 29,534 cycles, so a lane keeps up with one symbol a period with
about 9,200 cycles to spare.

**Latency**, from a symbol's last tone to its first sample out. The worst
case comes with symbols back to back. The admission rule holds the last tone
until the other slot's symbol starts its final pass, so in the worst case the
tone is taken at that moment. The list and the value macro stay busy until
that final pass's 2,048 reads end, and then the new symbol starts:

====================================================  ========
step                                                  cycles
====================================================  ========
other symbol's final-pass reads                       2,048
list build and prefetch lead                          616
four passes and four gaps, 4 x (3,150 + 1,080)        16,920
final pass to its first sample, 1,023 + pipeline      about 1,085 (estimate)
total                                                 about 20,670
====================================================  ========

The specification's budget of 22,000 leaves a margin over this estimate.
Without the hold, a second symbol could wait for the whole of the first,
which comes to about 41,900 cycles (the design review, row R8). Note that
the testbench's ``symbol_cycles`` also starts at the last tone, so in a
back-to-back run it includes the 2,048-cycle wait.

The measured figures, each the worst of the lane's testbench runs:

=====================================================  ========  ========
interval                                               measured  limit
=====================================================  ========  ========
list build                                             427       600
pass                                                   3,110
gap                                                    1,077     1,100
``symbol_cycles``, last tone to last sample            22,335    25,200
latency back to back, last tone to first sample        20,288    24,000
=====================================================  ========  ========

The latency leaves 3,712 cycles under its limit, and the gap 23.

Shared macros
-------------

The kernel-spectra and map macros are shared in fixed slots. A one-bit
``shared_slot`` toggles in every ``clk`` cycle from reset, and lane L may
issue a request only in cycles where it equals L (lane 0 even, lane 1 odd).
No arbiter is needed and every read has a fixed latency, 3 cycles for the map
and 5 for the kernel weight, which comes back already scaled by the step
size. Half the cycles are enough: the list build reads one map word every
other cycle, and the updater needs one kernel weight every eight cycles. The
ring writes these macros only while every lane is idle, so it needs no slot.
With one lane the odd cycles stay unused, and the lane's timing is the same
as in a two-lane build.

Clocks
------

``clk`` enters on the west edge at the midline, runs to the die centre and is
distributed from there as one balanced tree. The macros' clock pins join the
register tree after it is built, so they are balanced with the flops that
launch their addresses and capture their data. The macros have a typical
Liberty view only, so timing derates them by 10%.

``ring_clk`` enters on the south edge beside the ring pins and has its own
small tree over the ring node and the ring side of the crossings. Every
crossing between the clocks is a two-flop synchronizer on a four-phase
handshake, with held data behind it that is stable whenever it is sampled.

Clock gates (the ``clock_gate`` wrapper around the ICG cell, test enable on
``scan_en``) stop each transform stage, the peak search, the updater and the
frame-buffer write path when idle. The flops that drive ``map_ready``,
``cp_valid`` and ``ring_out_valid`` are never gated.

Release 1.0 builds the ``clk`` tree with the tree builder, grown from one
buffer at the die centre with a skew bound of 30 ps. Its insertion delay at
the port registers is about 400 ps at the slow corner. The depth comes from a
few clock gates with thousands of sinks each: the transform's gate alone
drives 14,448 flops spread over the whole die, so below it the builder puts up
to four levels, and pads every other branch to match. That tree stays in the
flow as ``CLOCK_STRUCTURE = builder``, so that release 1.0 is rebuilt from its
commit and from the current one alike.

Designed structure
~~~~~~~~~~~~~~~~~~

Release 1.1 replaces it with a structure of our own
(``CLOCK_STRUCTURE = designed``, the default build), built by ``flow/clock_tree.tcl`` from the
sites in ``flow/clock_plan.tcl`` and balanced by ``flow/clock_balance.tcl``.
Every sink passes the same six stages below the pin:

=========  ============================  ================================  =============
stage      cell                          reach                             SS delay (ps)
=========  ============================  ================================  =============
root       BUFx24 LVT beside the pin     137 um to the centre              35
centre     BUFx24 LVT at (125, 88)       two arms of 75 um                 50
hub        BUFx24 LVT, west and east     6 taps each, 42 to 104 um         45
tap        BUFx24 LVT                    10 to 30 branches in its region   45 to 70
branch     gate copy ICGx5, or BUFx12f   up to 10 leaves                   45 to 80
leaf       BUFx2 to BUFx10, small gate   up to 20 flops                    30 to 57
=========  ============================  ================================  =============

The delays are the clock-tree stage's estimates at the slow corner, at the
real loads. They add up to about 300 ps at the sinks after the port's own
5 ps, and balancing to the latest tap adds up to 30 ps, so the budget for the
port registers is 330 ps, below the 340 ps that release 1.1 allows. The trunk
(root, centre and hubs) and the taps use LVT buffers, because at 0.63 V an
RVT BUFx24 takes about 50 ps even at a light load and the four upper stages
then cost 50 ps more (run record r09). The trunk's nets get double width and
spacing on M5 and M6.

The twelve taps each serve one region, and their sites lie in the band
between the memory rows, in the east column or, for ``west_channel``, in the
channel between the first two frame-buffer macros, never on a memory or in a
halo. The clock-tree stage stops if a trunk or tap buffer lands on a memory or
its halo. The other north channels are served by the band taps below them.
``west_channel`` has a tap of its own because the packer's registers, which
take the ``map_`` ports, lie there, 90 um above the band.

============  ==============  ===================  ===========
tap           site (um)       region x, y (um)     hub
============  ==============  ===================  ===========
west_channel  (26, 150)       0-50, 150-204        west
west_north    (25, 105)       0-50, 90-150         west
west_south    (25, 70)        0-50, 0-90           west
second_north  (75, 105)       50-100, 90-204       west
second_south  (75, 70)        50-100, 0-90         west
third_north   (125, 105)      100-150, 90-204      west
third_south   (125, 70)       100-150, 0-90        east
fourth_north  (175, 105)      150-200, 90-204      east
fourth_south  (175, 70)       150-200, 0-90        east
east_north    (232, 160)      200-265, 135-204     east
east_middle   (232, 110)      200-265, 65-135      east
east_south    (228, 40)       200-265, 0-65        east
============  ==============  ===================  ===========

Below a tap, the sinks of one clock gate are grouped into leaves of at most 20
flops, and the leaves, memory buffers and small gates into branches of at
most 10. The registers at the ``map_`` and ``cp_`` ports get leaves of their
own. Each branch of a gated group gets its own copy of the gate, with the same
enable and test enable, placed at the centre of its branch. A gate with fewer
than 64 sinks is not copied. It stays whole in the tap that holds most of its
sinks and acts as a leaf, sized by its load. A small gate that clocks port
registers gets a branch buffer of its own, because an ICG's own delay exceeds
a leaf buffer's by more than the port registers' bound, and among other
leaves it arrived 11 ps late at its largest size. Copying changes no
register's function, and the enables' larger fan-out is buffered and timed
like any other net. Every memory's clock pin is driven by a BUFx4 placed on
the pin, hung on the branch of its own gate. The stages report each memory's
arrival and the distance of its buffer from its pin (at most 2.3 um).

The latest tap sets the insertion target. A tap that is early by 30 ps or
more gets LVT pad buffers ahead of it, and the taps are then slowed a size at
a time, never sped up. Branches and leaves are then moved a size up or down
toward the target, with branches kept at ICGx3 or larger and leaves at BUFx10
or smaller, since a larger leaf loads its branch and makes every other leaf
there late. Last, the port registers' leaves are moved toward their own mean.
A branch whose leaves all clock port registers is sized as one, by its
driver, since growing every leaf of a branch loads the driver and makes all
of them later. A port leaf stays at BUFx4 or ICGx3 or larger, because a
weaker leaf's delay follows its wires so closely that no estimate before
routing foretold it, and one that is still early gets up to three pad
buffers. A small gate on an ungated branch that is late at its largest size
gets a branch buffer of its own; one below a gate copy keeps its place, since
on the tap it would lose that gate's enable.

The port registers are those that sign-off holds within 5% of the period of
their mean arrival: the registers at the ``map_`` and ``cp_`` ports, which the
chip balances its tree against, and the heads and tails of the scan chains at
the ``scan_in`` and ``scan_out`` ports. The chains change when scan is
stitched again after the tree, so their ends join the port registers' rounds
after that. Every leaf and small gate is also held to 72 ps of clock slew at
its registers at the slow corner: the specification bounds clock-pin slew at
60 ps at the typical corner, and on the routed layout the slow corner's clock
slews were 1.31 to 1.57 times the typical ones. A leaf grown for slew is not
shrunk again.

Neither the placement's estimate nor the global routes foretold the port
leaves' arrivals within the 21 ps bound: leaves that the global routes showed
10 to 20 ps early came out late once routed. So the route stage balances the
port leaves once more on the extracted routes, after the timing repair, in
three passes. Each pass extracts, sizes the port leaves one round, legalizes
the changed cells and routes their nets again.

The clock-tree and route stages report each tap's mean sink arrival and its
range, the port registers' arrivals, the scan ports' registers' arrivals and
each memory's.

Each memory's clock arrival may move within a window that its paths allow. A
later memory clock gives its address and write data more setup time and less
hold, and its read data less setup time and more hold, so the window is the
arrival less the smaller of the setup slack into the memory and the hold
slack out of it, to the arrival plus the hold slack into the memory less the
flow's 10 ps hold margin. The route stage's arrivals and slacks of run record
r12 at commit 75558f8 (SS for setup, FF for hold, ps) give:

=====================  =======  =========  ========  ==========  =========  ===============
memory                 arrival  setup in   hold in   setup out   hold out   window
=====================  =======  =========  ========  ==========  =========  ===============
frame buffer 0         313.5    210.4      17.7      343.4       120.4      193.1 to 321.2
frame buffer 1         323.0    159.4      15.6      393.3       144.6      178.4 to 328.6
frame buffer 2         331.6    179.9      19.4      383.5       154.1      177.5 to 341.0
frame buffer 3         348.2    195.7      19.6      366.8       168.0      180.2 to 357.8
frame buffer 4         313.2    276.2      17.5      361.5       123.9      189.3 to 320.7
frame buffer 5         322.8    150.4      22.3      393.0       145.2      177.6 to 335.1
frame buffer 6         331.3    121.6      20.7      386.2       151.0      209.7 to 342.0
frame buffer 7         348.0    194.4      20.7      365.5       165.5      182.5 to 358.7
delay line 128 a       329.2    302.1      24.0      384.5       153.8      175.4 to 343.2
delay line 128 b       327.5    275.5      19.5      383.0       156.9      170.6 to 337.0
delay line 256 a       323.7    309.4      20.4      388.8       148.0      175.7 to 334.1
delay line 256 b       322.7    300.7      20.2      387.3       151.4      171.3 to 332.9
delay line 512 a       333.5    322.5      20.6      382.0       167.9      165.6 to 344.1
delay line 512 b       324.1    301.9      21.2      386.0       149.6      174.5 to 335.3
twiddles               334.0    259.0      23.7      379.6       165.7      168.3 to 347.7
phase table            339.3    293.1      23.3      361.7       151.4      187.9 to 352.6
values                 326.7    102.0      23.7      337.0       139.5      224.7 to 340.4
kernel spectra         317.3    309.1      25.1      395.0       150.4      166.9 to 332.4
map table              327.3    309.9      25.0      401.7       134.2      193.1 to 342.3
=====================  =======  =========  ========  ==========  =========  ===============

Every memory's target is the insertion target of its tap within that window.
The hold slack into each memory binds on the late side, with 5.6 to 15.1 ps
beyond the margin, and the early side lies 100 ps or more away.

Scan is stitched again after the tree by ``flow/scan_restitch.tcl``: the flops
of one leaf stay together in a chain and the leaves follow in placement
order, so that about 2,000 of 25,900 scan hops cross between leaves instead
of 11,000, and far fewer hold buffers sit on scan paths. New hops longer than
10 um get a BUFx2 beside their source, so that a long scan wire does not load
a flop on a critical path. The 12 chains stay within one flop of each other,
with the ring flops at the tail of chain 11 behind the lockup latch.

The late change's clock point is a BUFx16f branch on the tap over the
sequencer's step registers (``fourth_south``), at the centre of those
registers, loaded with 32 spare ICGx3 gates whose inputs are tied low. The
late change adds 24 clock gates and 192 ``clk`` registers beside the
sequencer, and no register of it lands near the reserve beside the
kernel-spectra memory, so the clock point stands by the sequencer, not by the
reserve. The ECO takes the spare gates for its new gates and hangs its new
ungated registers on BUFx6f buffers of their own beside the clock point, so
no net that clocks a frozen register gains a load. It then ties the spares
that it left free to the tie net, whose clock pins (2.1 fF each) were most
of the clock point's load (run record r13).

In the routed layout (run record r12, commit 9c7ffe1) the port registers see
326.9 ps, within 8.0 ps of each other, the scan ports' registers 320.8 to
346.4 ps, the taps' mean sink arrivals lie within 19.4 ps, the frame buffers
see 314.9 to 348.2 ps and the phase table 340.5 ps, and setup and hold meet
with +10.6 ps and +7.2 ps. Every memory's arrival lies within 2 ps of the
table above, inside its window. The hold repair adds 4,588 cells, against
12,872 for the builder's tree counted the same way. On the ECO (run record
r13) the new ``clk`` registers arrive 12.9 to 31.8 ps after the frozen
registers under their tap, against release 1.1's 30 ps, and frozen
registers come out up to 14.7 ps later, against its 2 ps: the late change's
wires beside the frozen clock nets in the south-east add their coupling
capacitance. An LVT buffer at the clock point brought the new registers to
-9.1 to 10.4 ps, but as an ECO it resizes a frozen cell, which the ECO's
sign-off goals forbid; it belongs in the frozen tree.

``ring_clk`` keeps the tree builder's own small tree in both structures.

Hold margin
~~~~~~~~~~~

The clock tree and routing stages load the slow and the fast corner and
repair hold at both, with a margin of 10 ps beyond the 8 ps hold uncertainty.
The fast corner binds, on short scan paths between neighbouring flops. The
margin covers three things:

============================================================  ========
item                                                          ps
============================================================  ========
flow against sign-off extraction at the fast corner (first    2
full pass: +1.69 ps in the flow, +0.06 ps in sign-off)
the late change's reroutes next to its new cells              2
flat timing at the chip's top, where hold inside a block      6
read 4 to 6 ps worse than the block alone
total                                                         10
============================================================  ========

Before this, the stages loaded the slow corner only, with a 25 ps margin and
an extra 92 ps at the memories' clock pins standing in for the fast corner,
and the fast corner ended at +0.06 ps in sign-off.

Scan
----

Scan shift runs at 100 MHz, both clocks at 10 ns and in phase. The flops are
stitched by placement into 12 chains within 5% of each other. The ring
domain's flops form the tail of chain 11, behind a lockup latch, so that the
crossing from ``clk`` to ``ring_clk`` flops shifts safely. Because that chain
ends on a ``ring_clk`` flop, ``scan_out[11]`` is timed against ``ring_clk`` in
both modes. The stitcher keeps the ring flops on chain 11 whatever the pin
order, and no chain ends on a synchronizer's first stage. ASAP7's scan flops
have no reset pin, which is why the RTL uses synchronous resets everywhere
except in the reset synchronizers. With ``scan_mode`` high, those pass the
reset pins straight through.

Resets
------

Each domain has one ``reset_sync``: asynchronous assertion, release after two
edges of its own clock. Every flop with a reset uses it synchronously.
Pipelines, delay lines and the crossings' held data carry no reset. Each
domain sees the other's reset through a ``sync_bit``, which is how the ring
side knows to refuse table writes and resend the configuration after a core
reset. Clock gates pass the clock while their domain is in reset, so every
synchronous reset reaches its flops. In the core, the logic and its clock
gates take the reset from a flop after the synchronizer, so that the
asynchronous assertion of ``rst_n`` reaches flops only and never a gate's
enable. ``map_ready`` is gated by the same flop, so
that no output changes between clock edges. The minimum reset length of 6
``ring_clk`` cycles (48 ns) is derived in the interface description.

Floorplan
---------

The floorplan holds one lane and the two shared memories. The die comes from
62% utilization of the synthesized cell and memory area, with the outline 1.3
to 1, wide east to west. The memory sizes are from their LEF:

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 18 18

   * - macro
     - size (um)
     - count
     - each (um2)
     - total (um2)
   * - 256x128
     - 16.72 x 84
     - 8
     - 1,404.48
     - 11,235.84
   * - 256x64
     - 16.72 x 42
     - 6
     - 702.24
     - 4,213.44
   * - 256x32
     - 8.36 x 42
     - 1
     - 351.12
     - 351.12
   * - 128x64 single-port
     - 16.72 x 21.6
     - 1
     - 361.152
     - 361.152
   * - 128x64 register file
     - 8.36 x 33.6
     - 1
     - 280.896
     - 280.896
   * - 64x64 register file
     - 8.36 x 28
     - 2
     - 234.08
     - 468.16
   * - all macros
     -
     - 19
     -
     - 16,910.608

The floorplan script adds up the LEF sizes of the synthesized netlist at
``LANES = 1``: 15,580.2 um2 of standard cells and 16,910.6 um2 of memories,
32,490.8 um2 in all (the netlist of the RTL freeze). At 62% the core needs
32,490.8 / 0.62 = 52,405 um2, and at 1.3 to 1 that is sqrt(52,405 / 1.3) =
200.8 um high. The height is rounded
up to an even number of 0.27 um rows (744), and then by two rows at a time
until the core's top edge lies on the M4 track grid of 0.048 um, because the
north row's memories hang from that edge and their pins must land on tracks.
That gives 748 rows, 201.960 um, and a width of 4,862 sites of 0.054 um,
262.548 um. With a 1.08 um margin on every side the die is 264.708 x 204.120
um. The rounding leaves the starting utilization at 61.3%.

This outline was frozen at RTL freeze and is set in the flow's floorplan
settings (``CORE_WIDTH`` and ``CORE_HEIGHT``). The floorplan script still
derives the outline from the netlist and prints it, so that a drift of the
synthesized area shows in its log, but it builds the frozen one, and the
floorplan check fails on any other.

**North row.** The eight frame-buffer macros stand along the north edge from
the west corner in four face-to-face pairs (MY and R0), one pair for each
quarter with its two slots, their pin edges across a 16.6 um channel. A pair
has 2 x 267 = 534 pins. Inside the channel the rows are about 14.4 um long
between the two 1.08 um halos, just over the 14 um under which a row gets no
tap cell, and the channel is a little over half full of pins (estimate). The
value macro closes the row, which ends 209.4 um from the west core edge. The
merge and the packer lie in the band below the pairs, near the ``map_`` pins.

**South row.** The transform's memories run along the south edge in stage
order from the west corner: the twiddles, the two 512-sample delay lines, the
256-sample lines (a 256x64 and the 128x64 register file) and the two
128-sample register files stacked in one column. They form three
face-to-face pairs with 16.6 um channels, and the transform's part of the row
ends 142.5 um from the west core edge. From 179.8 um the map macro and the
phase table stand side by side, then a channel and the kernel-spectra macro,
with the updater in the band above them. East of the kernel-spectra macro the ECO reserve of 600
um2 fills the rows to the core edge. The south row is the north row's
orientation mirrored about the east-west axis (R180 and MX).

Every macro lies flush with its core edge, no row piece under 14 um is left
between macros, and every memory's M4 pins lie on the M4 tracks. The core
edges are chosen so that only the 28 um register files have to move, by less
than one track, to meet them. The band between the rows is about 74 um high
over the 256x64 memories and carries the data from west to east.

**Pins.** The ``map_`` pins take the west edge and the ``cp_`` pins the east
edge, both within the band, so that no wire from a pin has to pass round a
memory. ``clk`` enters on the west edge at the midline with ``rst_n`` beside
it. The gap in the south row, just east of the centre, holds ``ring_clk``,
the ring and scan pins, the ring node and the spare cells for the ring side.

The floorplan script finds every memory by its instance name and places it
from the data flow. It stops on a memory that it has no place for, so a
two-lane build needs new rows.

First placement
---------------

The first placement of the one-lane floorplan, with the timing-driven placer
and the repair of design rules and setup, gave these figures. The clocks are
ideal and the memories have only a typical timing model, derated by 10%, so
the slacks are estimates until the clock tree is built.

==========================================  ====================
figure                                      value
==========================================  ====================
placed cells, without taps                  101,904
utilization of the core                     65.8%
worst setup slack, total negative slack     +37.4 ps, 0
worst hold slack                            +23.4 ps
SLVT and LVT share of cells                 13.9% and 31.0%
phase-table address path                    +422.0 ps
phase-table read path                       +405.6 ps
frame-buffer read into the merge            +389.3 ps
==========================================  ====================

Flops and clock gates stay RVT. The worst paths are the updater's product
(``operand_y`` to ``product_high``, +37.4 ps), the twiddle squarer in the
transform's ``u_twiddle1`` (+41.2 ps) and the kernel unit's weight adder
(+40.3 ps).

Power grid
----------

M1 and M2 carry the standard-cell rails. M5 straps run north to south over the
macro rows and join the macros' M4 supply pins, and M6 straps run east to
west, both at a 5.4 um pitch. M7 holds only narrow links from M6 up to M8
(section M7 reservation), one VDD and one VSS strap of one track's width every
14 three-track periods (2.7 um). M8 and M9 carry power only, so they form a
dense top mesh: straps of the layer's largest width, 2 um, VDD and VSS in
turn at a 6 um pitch, which covers two thirds of each layer.

The block is fed at the chip's flip-chip bumps, one 16 um VDD pad and one VSS
pad in every 50 x 50 um of the block. For the IR-drop analysis we lay 50 um
tiles over the die, centred (five by four on 264.7 x 204.1 um), and put the
VDD pad in the south-west quarter of each tile and the VSS pad in the
north-east quarter. Each pad feeds the M9 straps of its net under it, with
1.6 um feed points 4 um apart along the pad and across each strap's width
under it, which gives 20 pads and 520 feed points a rail.
``scripts/bump_sources.py`` writes them from the routed DEF into the sign-off
configuration. The pattern is the chip's assumption and stays regular: the
grid is designed for it, and no pad is moved or added for a weak spot.

The static IR-drop limit is 3% per rail. The sign-off command takes it of the
0.7 V nominal supply (21 mV), and of the slow corner's 0.63 V it would be
18.9 mV. The block is flat, so the whole 3% belongs to it, from the bumps to
the cell pins. The macros draw the powers that the requirements assume
(estimates):

========================  =====  ========  ========
macro                     count  each mW   total mW
========================  =====  ========  ========
256x128                   8      2.0       16.0
256x64                    6      1.5       9.0
smaller macros            5      0.8       4.0
all macros                19               29.0
========================  =====  ========  ========

The standard cells' power comes from the power analysis with the activity of
the testbench's sustained workload run.

Where the drop lay
~~~~~~~~~~~~~~~~~~

The first full pass (run record "First full pass") had 1.6 um M8 and M9
straps at a 12 um pitch and M7 links every 28 periods (5.4 um). It read
4.91% on VSS and 2.68% on VDD, both worst at the transform's 128-sample
register file on the south edge (130.8, 15.2 um). To find where the drop
lay, we repeated the sign-off's IR analysis of that layout with one group of
layers made nearly ideal at a time (resistance 0.1 mOhm a square or a cut):

=====================================================  ================
layers made ideal                                      worst VSS drop
=====================================================  ================
none                                                   34.4 mV (4.91%)
rails: M1, V1, M2                                      32.1 mV (4.59%)
stack to the macro pins: V2, M3, V3, M4, V4            28.3 mV (4.04%)
M5, V5, M6                                             9.4 mV (1.34%)
M7 links: V6, M7, V7                                   9.7 mV (1.39%)
top mesh: M8, V8, M9                                   18.3 mV (2.61%)
=====================================================  ================

The rails and the via stack down to the cells and the memory pins cost
little. The drop lay above M6: the current spread sideways from the bumps in
a thin top mesh, and then went down through M7 links of 32 nm every 5.4 um,
with one or two V6 cuts at each M6 crossing, before it could spread in M6
and M5. Making either the links or M5 and M6 ideal removes most of it,
because either then spreads the current.

VSS read nearly twice VDD on one grid with one current because of where the
pads lie. The VDD pad nearest the register file is centred at (119.9, 14.6)
um, 11 um away, while the nearest VSS pad is at (144.9, 39.6) um, 28 um away,
so the VSS current crosses two and a half times as much of the thin mesh.

With the cells, the routing and the powers of that layout kept, we rebuilt
only the grid with the floorplan script's settings changed, and ran the same
analysis with the feed points as the script now writes them:

================================================  =============
grid                                              worst VSS drop
================================================  =============
as in the first full pass                         5.04%
M8 and M9 of 2 um at a 6 um pitch                 2.32%
the same, with M7 links every 14 periods          2.04%
the same, with M7 links every 7 periods           1.84%
================================================  =============

The first line reads above 4.91% because a strap that only grazes a pad no
longer counts as fed. The dense top mesh does most of the work. Links every
14 periods take one M7 track in 21 from signals and give another 0.3%, while
7 periods would double that cost for 0.2% more. The layout uses the third
line. Its own figures are in the run records.

M7 reservation
--------------

Signals use M1 to M7, and M8 and M9 carry power only. Every third M7 track
across the whole die is kept free for the chip's modulator-to-DAC bus: it is
a routing obstruction in the layout and a gap in the M7 obstruction of the
block's LEF. M6 reaches M8 through narrow M7 straps on the free tracks
between the reserved ones. This takes a third of M7 from the macro channels,
which is one more reason for the wide channels and for registering macro
pins next to the macros.

ECO reserve and late change
---------------------------

After the frozen design signs off, the single step size is replaced by four
per-iteration values from the ring. STEP and the three reserved addresses
0x003 to 0x005 hold them, the configuration carries them to ``clk``, each
symbol's snapshot keeps all four, and a select by iteration in front of the
kernel-weight multiplier, beside the kernel-spectra macro, picks the one for
the current iteration. The change is an RTL patch applied to a copy plus a
script on the frozen routed database. Outline, pins and macro placement stay,
and at most 3% of the other standard cells may move.

The new logic is estimated at a few hundred cells: three 16-bit registers in
the ring node, their wider crossing, the per-slot snapshot of four values
and a 16-bit four-way select. The select and the multiplier's new input go
into the 600 um2 reserve east of the kernel-spectra macro. The reserve is a
hard placement blockage, because the placer and the legalizer both filled a
soft one, and the ECO removes it before it places its cells. The ring-side
registers use the spare cells near the ring node. Both figures are estimates
until the ECO is synthesized.

The ECO stage
~~~~~~~~~~~~~

The patched RTL is synthesized with the frozen script. A comparison of the
two netlists finds the compare points that the patch changes (489 of them),
and the fan-in cones of those points that the routed database lacks are
copied into it: 577 gates, 288 registers and 24 clock gates, with 128 gates
of the replaced cones left dead and removed. Each new cell goes to the mean
place of its neighbours, the select and the multiplier's new input land in
the reserve beside the kernel-spectra macro, and the legalizer moves only new
cells, with every frozen cell locked.

The clocks of the new registers are built to move the frozen registers'
clock arrivals as little as possible. A new register never joins an existing leaf of the
tree. Joined that way in a first version, six new registers slowed a BUFx4f
leaf by 13 ps, and a frozen scan path kept only 0.8 ps of hold at the fast
corner. Each new register finds its nearest leaf, and the registers whose
leaves share a driver input net hang on new buffers of the leaf driver's kind,
fed from that input net, eight neighbouring registers to a buffer. Each such
buffer stands beside the leaf driver nearest to its registers, where the
input net already runs. Every new buffer adds its input to that net, so they
are shared. With one buffer beside every leaf, 22 of them sat on the two
ring-clock nets above the ring node's leaves, and the frozen flops below
those nets took their clock up to 18 ps late (run record "Ring clock spread
in the ECO"). Shared, they delay those flops by 5 to 8 ps. A new clock
gate sits in the middle of its registers and drives them through buffers of
eight registers each, because the ICGx1 is too weak for a long net (its
output slew was 234 ps when the gate was placed by its enable). The gate
takes its clock from a new buffer at leaf level, so its registers arrive 80
to 130 ps after the rest of the tree. Timing meets with that, but the clock
skew figure of the sign-off report rises from 28 ps to about 145 ps. Taking
the gates' clock higher in the tree slowed the frozen subtrees below it and
cost a port register its hold, so we kept the gates at leaf level.

Repair then sizes and buffers only new cells and the nets that touch them,
with the frozen cells marked don't-touch. Hold is repaired at both corners
with the 10 ps margin of the section Hold margin. A frozen register whose
clock moved by a picosecond or two can still lose hold on a path of frozen
cells only, so the net into each endpoint that stays under the margin is
opened to repair for one more hold pass. On the closing layout that was one
net, the scan input of ``u_config_cdc.step[14]``. The changed nets lose their
wires and are routed again incrementally, then the fill returns.
``scripts/check_eco_moves.py`` compares the ECO's DEF with the frozen one and
counts every frozen cell that moved, changed master or went away, the dead
gates of the replaced cones among them, against 3% of the frozen cells.

Changes of the frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of the frozen design's own RTL goes onto its routed database by the
same stage, so that the placement, the clock trees and the routes stay. A new
run would not keep them: with ``map_ready`` gated by the registered core
reset, synthesis gave 528 cells fewer with the arithmetic mapped anew, the
taps' loads moved, and the port registers came out 27.3 ps apart against our
bound of 21 ps (run record r14).

``rtl/`` holds the RTL as it is now, and ``eco/map_ready.patch`` the change
since the layout was made. The layout's synthesis runs on a copy of the RTL
with the patch taken back and gives the layout's netlist again, so floorplan
to routing rebuild the same routed layout. The mend stage then compares that
netlist with the synthesis of ``rtl/``, copies the changed cones into the
routed database like the ECO stage above, and writes the folder that the
final views, the checks and the late change read. It may add no register or
clock gate, so the clock point and the chains stay for the late change, and
it closes the late change's reserve again. For ``map_ready`` that is one AND2
beside the port's output buffer, fed by the ready flop and ``core_reset``,
with two gates of the old cone removed.
