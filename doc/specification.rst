augite-CFR specification
========================

augite-CFR reduces the crest factor of two DOCSIS 4.0 downstream OFDM channels
by tone reservation. Each lane takes one 4K-mode symbol at a time from the QAM
mapper (4,096 tones of 16-bit I and Q), runs up to four gradient iterations
that adjust up to 128 reserved tones, and streams the final time-domain symbol
to the cyclic-prefix inserter, two samples a cycle. The block is flat in ASAP7
at 1.41 GHz (``clk``, 709 ps). Its configuration comes over a daisy-chained
register ring on ``ring_clk`` (8 ns), asynchronous to ``clk``.

The ports, the ring's packet format, the register map and the resets are given
in the interface description. This document gives the
function, the arithmetic that the reference model and the RTL share bit for
bit, the lane's pipeline and its cycle budget. The floorplan and clocking are
in the implementation plan.

Lanes
-----

The sizing parameter ``LANES`` (1 or 2, planned 2) sets the number of lanes.
Each lane owns one channel. Lane vectors on the ports are packed with lane 0 in
the low bits. Two memories are shared between the lanes: the kernel spectra and
the reserved-tone map. Lane 0 uses them in even cycles of ``clk`` and lane 1 in
odd cycles, so no two requests meet and every shared read has a fixed latency.

The block is built with one lane. Two lanes synthesize to about 193,000
cells, above the limits' ceiling of 170,000 and above what the sign-off
command handles, and one lane comes nearest the planned size (the
implementation plan, section Number of lanes). The RTL still builds two
lanes, and this document describes that case wherever it differs.

Number formats
--------------

All values are two's complement unless stated.

========================  ==========================================================
quantity                  format
========================  ==========================================================
tone, sample              16-bit I and 16-bit Q, integers in -32768..32767
complex word (32 bits)    I in bits [15:0], Q in bits [31:16]
twiddle and phase entry   16-bit cos and sin with 14 fraction bits (16384 is 1.0)
kernel weight             16-bit I and Q with 14 fraction bits
step size                 16-bit unsigned with 16 fraction bits (0x8000 is 0.5)
clip level                16-bit unsigned amplitude
========================  ==========================================================

Two operations are used throughout:

* ``rnd(y, s)`` is ``(y + 2**(s-1)) >> s`` with an arithmetic shift (round half
  up). ``rnd(y, 0)`` is ``y``.
* ``sat16(y)`` clamps ``y`` to -32768..32767.

The complex product with a twiddle, ``cmul(a, w)``, gives
``re = rnd(a.re*w.re - a.im*w.im, 14)`` and ``im = rnd(a.re*w.im + a.im*w.re, 14)``,
each saturated with ``sat16`` where the text says so.

Octant table and folding
------------------------

The twiddle table and the phase table hold the same kind of content: entry
``e`` (0 to 511) is ``T[e] = (round(16384*cos(2*pi*e/4096)), round(16384*sin(2*pi*e/4096)))``
with Python's ``round``. Each table is one 256x64 macro; word ``w`` holds
``T[2w]`` in bits [31:0] and ``T[2w+1]`` in bits [63:32]. Both are loaded over the
ring; the host writes the values above, and the reference model uses what was
loaded.

``W(m)``, for ``m`` in 0..4095, stands for ``exp(+j*2*pi*m/4096)`` and is read
from a table by octant folding. With ``o = m >> 9`` and ``r = m & 511``, and
``(c, s)`` the entry named in the second column:

=====  =====================  =================
o      entry                  W(m)
=====  =====================  =================
0      T[r]                   (c, s)
1      T[512 - r]             (s, c)
2      T[r]                   (-s, c)
3      T[512 - r]             (-c, s)
4      T[r]                   (-c, -s)
5      T[512 - r]             (-s, -c)
6      T[r]                   (s, -c)
7      T[512 - r]             (c, -s)
=====  =====================  =================

The table has no entry 512 (exactly 45 degrees), which octants 1, 3, 5 and 7 need
when ``r`` is 0. The read logic then substitutes the constant ``(11585, 11585)``
after the read register instead of a table value. The address sent to the macro
is ``entry >> 1`` and the entry's low bit selects the half of the word after the
read register.

Frame buffer and packing
------------------------

A lane has two slots. Each slot is four 256x128 macros, one for each quarter of
the symbol: tone ``t`` lies in quarter ``t >> 10`` at offset ``t & 1023``. Word
``a`` of a quarter's macro holds the four tones ``4a`` to ``4a+3`` of that
quarter, tone ``4a+i`` in bits ``[32i+31:32i]`` as a complex word. The packer
collects four tones and writes the word once it is complete.

A symbol is accepted when its first tone has ``map_start`` high and index 0,
and its tones follow with indices 1, 2, ... 4095. ``map_profile`` is sampled
with ``map_start``. A tone with ``map_start`` high in the middle of a symbol,
an index out of sequence, or a ``map_start`` tone with index other than 0 ends
the symbol in progress as malformed: the slot is freed, the lane's dropped
symbol counter counts one, and the lane ignores tones until the next
``map_start`` with index 0 (which may be the tone that caused the drop). A
symbol whose 4,096 tones arrived is complete. While the lane waits for a
symbol (after a complete symbol or a reset), a tone that does not start one
(``map_start`` low, or ``map_start`` with an index other than 0) counts one
dropped symbol, because it marks a long or misaligned symbol, and the lane
then ignores tones until the next ``map_start`` with index 0 without counting
them. A complete symbol is kept even when such a tone follows it.

Configuration snapshot
----------------------

At the ``map_start`` tone of each symbol the lane takes a snapshot, kept with
the symbol's slot until its final pass ends: the profile ``p`` from the port,
the iteration count, the step size, and profile ``p``'s clip level and
reserved-tone count. Ring writes after that apply from the next symbol on.
The iteration count is 0 to 4 and the reserved-tone count 0 to 128; larger
values are clamped when written.

Reserved-tone list
------------------

The reserved-tone map holds, in word ``k`` (0 to 127), the ``k``-th reserved
tone of each of the four profiles: profile ``p`` in bits ``[16p+11:16p]``, and
bits ``[16p+15:16p+12]`` are ignored. The tones of one profile are strictly
ascending in ``k``; entries at and above the profile's count are not read.

A symbol's processing starts when it is complete and the previous symbol's
final pass has read its last frame-buffer word, because the list and the
value macro serve that pass until then. The lane then builds the symbol's list
from the shared map: the first ``count`` entries of the symbol's profile, sorted into merge
order. Merge order sorts by ``t & 1023`` first and by the quarter ``t >> 10``
second. Each list entry carries the tone ``t`` and its rank ``k`` in the map.
At the same time the lane sets the symbol's 128 reserved-tone values to zero.
The build takes at most 600 cycles.

Reserved-tone values
--------------------

The lane's 256x32 macro holds the active symbol's reserved-tone values as
complex words, in merge order: word ``j`` holds the value of list entry ``j``.
Words 128 to 255 hold the list in map order while it is built, and are not
read after that.

Merge
-----

In every pass the frame buffer is read in the order that the transform needs
(see below), and each tone that the symbol's list holds is replaced by its
current value from the reserved-tone values. All other tones pass unchanged.

The merge fetches values ahead of use, one a cycle, in merge order, into a
queue of 16 entries. A pass meets the list twice, once in each half, so its
needs are ``r = 0 .. 2*count-1``, and need ``r`` falls in pass cycle
``c_r = (t & 1023) + 1024*h`` for its tone ``t`` and half ``h`` (cycle 0 is the
pass's first frame-buffer read). Fetch ``r`` is issued in cycle
``f_r = max(f_(r-1) + 1, -16, c_(r-16) + 1)``, so the queue starts filling 16
cycles before the pass and never holds more than 16 values. The value is
usable from cycle ``f_r + 2``.

A map is supported when ``f_r + 2 <= c_r`` for every need. For example, every
map whose tones all lie in one quarter is supported, and so are pairs ``n``,
``n+2048`` at every other ``n``. Pairs at 13 consecutive values of ``n`` are
supported and at 14 they are not; all four quarters at the same ``n`` are
supported for 4 consecutive values of ``n`` and not for 5. For a map that is
not supported, a value that is late merges as zero for that need only, and
the lane's map-overrun counter counts one for the symbol (at most one a
symbol). The output is then computed with those zeros, as the reference model
does. A need that is late in one half zeroes the tone only in that half's first
stage pair (``v0`` and ``v1`` for half 0, ``v2`` and ``v3`` for half 1).

The host writes each profile's tones in strictly ascending order. For any
other map the output is not specified.

Inverse transform
-----------------

The transform computes, for ``x`` the merged spectrum of a symbol,
``y[m] = (1/4096) * sum_t x[t]*exp(+j*2*pi*t*m/4096)`` in fixed point by six
radix-2\ :sup:`2` stage pairs in decimation in frequency. Its output is in
bit-reversed order: the ``q``-th sample out (``q`` from 0) is ``y[bitrev12(q)]``.
Output cycle ``c`` (0 to 2,047) carries samples ``q = 2c`` (sample a) and
``q = 2c + 1`` (sample b).

The reference definition works on an array ``x[0..4095]`` in place. For each
stage pair ``p = 1..6``, with block size ``M = 4096 / 4**(p-1)`` and
``Q = M/4``, for each block start ``b`` (a multiple of ``M``) and each ``n`` in
``0..Q-1``, with ``a_i = x[b + n + i*Q]``:

1. First stage (span ``2Q``)::

     u0 = sat16(rnd(a0 + a2, 1))      u2 = sat16(rnd(a0 - a2, 1))
     u1 = sat16(rnd(a1 + a3, 1))      d  = sat16(rnd(a1 - a3, 1))
     u3 = (sat16(-d.im), d.re)        # times +j

2. Second stage (span ``Q``)::

     v0 = sat16(rnd(u0 + u1, 1))      v1 = sat16(rnd(u0 - u1, 1))
     v2 = sat16(rnd(u2 + u3, 1))      v3 = sat16(rnd(u2 - u3, 1))

3. Twiddles, for ``p`` 1 to 5, with ``g = 4**(p-1)``::

     v1 = sat16(cmul(v1, W2))    v2 = sat16(cmul(v2, W1))    v3 = sat16(cmul(v3, W3))

   For ``p`` 2 to 5, ``W1 = W(n*g)``, ``W2 = W(2*n*g)`` and ``W3 = W(3*n*g)``,
   taken from constant tables in logic (the standard ``T`` above). For ``p = 1``
   only ``W1 = W(n)`` is read from the twiddle macro, and the others are
   computed from it: ``W2 = cmul(W1, W1)`` and ``W3 = cmul(W2, W1)``, rounded,
   not saturated and each kept to its low 16 bits.

4. ``x[b+n] = v0``, ``x[b+n+Q] = v1``, ``x[b+n+2Q] = v2``, ``x[b+n+3Q] = v3``.

Every stage halves, so a full-scale spectrum can reach about 1.41 times full
scale at the output, and the saturation keeps each stage in 16 bits.

**Pipeline.** The transform is a two-path feedforward pipeline (multipath
delay commutator) taking two samples a cycle. The frame buffer's read order
supplies the first stage pair: for ``n`` from 0 to 1023 the lane reads the
tones ``n``, ``n+1024``, ``n+2048`` and ``n+3072`` (one from each quarter's
macro, so all four in the same cycle), and the first stage pair forms
``v0..v3``. In the pass's first half (cycles ``n`` = 0 to 1023) path A carries
``v0`` and path B ``v1``; in the second half (cycles 1024 + ``n``) path A
carries ``v2`` and path B ``v3``. Each macro word holds four consecutive
tones, so it serves four cycles, and each word is read twice a pass, once in
each half.

The later stages are radix-2 butterflies with a delay, switch and delay
commutator ahead of each. Stages 3 to 12 have commutator delays of 512, 256,
128, 64, 32, 16, 8, 4, 2 and 1 samples on each path. The lines of 512, 256 and
128 samples use macros: the 512-sample lines each use one single-port 256x64
(two samples a word, written and read in alternate cycles), the 256-sample
lines use one single-port 256x64 and the two-port 128x64, and the 128-sample
lines use the two two-port 64x64. The shorter lines are flip-flops, 254
samples a lane. The arithmetic of each stage is the one defined above,
whatever the order in which the pipeline meets the samples.

**Twiddle read schedule.** The first twiddle multiplier needs ``W1 = W(n)``,
``W2`` and ``W3`` for ``n`` from 0 to 1023, in both halves. The twiddle macro
is read once a cycle at ``fold(n) >> 1``; ``W2`` and ``W3`` come from two
pipelined complex multipliers. In the first half path B takes ``W2``; in the
second half path A takes ``W1`` and path B ``W3``. One single-port macro thus
serves both paths with one read a cycle and no conflict.

Peak search
-----------

The peak search takes the transform's output, two samples a cycle, each with
its position ``n = bitrev12(q)``, where ``q`` is its place in output order. It
computes ``mag = I*I + Q*Q`` (unsigned, 32 bits, because (-32768, -32768) gives 2**31) and compares it with ``clip*clip`` for
the symbol's clip level. Of the samples with ``mag > clip*clip`` it keeps the
eight largest ``mag``; between equal ``mag`` the one earlier in output order
wins (within a cycle, the first of the pair). Fewer than eight peaks, or none,
is normal.

After the pass, each kept peak gets its excess. With ``r = isqrt(mag)``
(floor) and ``f = min(((r - clip) << 16) // r, 65535)``, the excess is
``e = (rnd(I*f, 16), rnd(Q*f, 16))``: the part of the sample beyond the clip
radius along its own phase.

Reserved-tone updater
---------------------

For each list entry (tone ``t``, rank ``k``) and each kept peak ``i`` (position
``n_i``, excess ``e_i``), the updater reads the phase table at
``(t * n_i) mod 4096`` and accumulates::

  acc = sum_i cmul(e_i, conj(W(t*n_i mod 4096)))      # each term rounded, not saturated

The sum is exact (22 bits, enough for any loaded table). The kernel weight of profile ``p`` and rank ``k``,
``K``, is word ``64p + (k >> 1)`` of the kernel-spectra macro, half ``k & 1``.
It is scaled by the step size ``mu`` as it leaves the macro:
``Kmu = (rnd(K.re*mu, 16), rnd(K.im*mu, 16))``. The value is then updated::

  delta = sat16((rnd(acc.re*Kmu.re - acc.im*Kmu.im, 9), rnd(acc.re*Kmu.im + acc.im*Kmu.re, 9)))
  value[k] = sat16(value[k] - delta)

The shift of 9 rather than 14 gives a gain of 32, which with 128 reserved tones
and the transform's 1/4096 puts a correction of about ``mu*K`` times the excess
back at the peak. One phase-table read a cycle gives 1,024 cycles for 128 tones
and 8 peaks; the loop always runs eight peak slots for each tone, with empty
slots contributing zero. The phase-table address register feeds the macro
directly, and the macro's read data feeds the complex multiplier's input
register directly; the octant's sign and swap are applied after that register.

The ECO configuration gives each iteration a step of its own (section Four step sizes in the ECO configuration).

Passes and the final pass
-------------------------

A symbol with iteration count ``N`` (0 to 4) runs ``N`` iterations, each a
pass (merge, transform, peak search) and a gap (excess and updater), and then
the final pass. The final pass merges the final values, and its transform
output goes to the ``cp_`` port instead of the peak search: ``cp_valid`` high
for 2,048 consecutive cycles, ``cp_start`` high in the first, two samples a
cycle with their positions ``bitrev12(q)`` in ``cp_index``. ``N = 0`` passes
the symbol through with its reserved tones at zero.

Cycle budget
------------

=====================================================================  =========  ======
interval (cycles of ``clk``, one lane)                                 budget     limit
=====================================================================  =========  ======
list build at the start of a symbol                                    600
pass: first sample into the transform to last out of the peak search   3,150
gap: last out of the peak search to the next pass's first in           1,080      1,100
symbol: start of the build to the final pass's last sample             20,700     25,200
latency: last tone in to first sample out                              22,000     24,000
=====================================================================  =========  ======

The symbol period with the shortest cyclic prefix (20.94 us) is 29,534 cycles.

A pass takes exactly 3,107 cycles from its first sample entering the
transform to the peak search's result: 1,055 cycles of transform latency,
2,047 more output cycles and 5 cycles of peak search. The frame-buffer read
that feeds the first sample comes 3 cycles earlier. Every iteration of a
symbol therefore takes 3,107 cycles plus its gap.

The testbench measures the figures at the ports. The symbol time runs from
the cycle in which a symbol's last tone is accepted to its last ``cp_``
sample, which bounds the lane's processing time from above. The latency runs
from the same cycle to the symbol's ``cp_start``. The gap is found from two
symbols that differ only in their iteration count, sent to an idle lane: the
difference of their latencies, divided by the difference of the counts, less
the pass of 3,107 cycles. A pass longer than stated would show up in the gap,
so the figure is never optimistic.

Admission
---------

``map_ready`` is high when the lane can take a tone: it is out of reset, its
configuration copy is current, tables-valid is 1, its enable is 1 and a slot
is free or filling. To keep the latency limit for any input timing, the lane
holds the last tone of a symbol (``map_ready`` low with index 4095 waiting)
while the other slot's symbol has not yet started its final pass. From then
on the new symbol starts within one pass, and its first sample leaves within
24,000 cycles of its last tone.

Requests that meet
------------------

================================================  ===================================================
case                                              outcome
================================================  ===================================================
both lanes read a shared macro                    fixed slots, even cycles lane 0, odd lane 1
table write while tables-valid is 1               dropped, counted in the dropped-table-write counter
table write while ``rst_n`` holds the core        dropped and counted; sticky reload bit set
ring write during a symbol                        applies from the next ``map_start``
a third symbol while both slots are busy          ``map_ready`` low until a slot is free
merge and updater on the value macro              never in the same cycle: the updater runs in the gap
================================================  ===================================================

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README, together with
the outline. The die is 264.708 x 204.120 um with a core of 262.548 x 201.960
um (748 rows by 4,862 sites, 1.3 to 1). It comes from 62% utilization of the
synthesized cell and memory area of the frozen RTL (15,580.2 um2 of cells and
16,910.6 um2 of memories), rounded to whole rows and to the M4 track grid, as
derived in the implementation plan, section Floorplan. From here on, a change
to the RTL needs a reason from a report, a review or a failing test, and the
late change is made as an ECO on the frozen database.

Four step sizes in the ECO configuration
----------------------------------------

This section holds for the ECO configuration only, the frozen RTL with the
four-step patch applied. The frozen design keeps its single step size.

In the ECO configuration every iteration has a step size of its own. The host
writes four values over the ring, each symbol's snapshot keeps all four, and
iteration ``k`` of the symbol scales the kernel weight by ``mu_k``::

  Kmu = (rnd(K.re*mu_k, 16), rnd(K.im*mu_k, 16))

The rest of the update is the one in section Reserved-tone updater.

=========  ========  ================
iteration  step      register
=========  ========  ================
1          ``mu_1``  STEP (0x002)
2          ``mu_2``  STEP_2 (0x003)
3          ``mu_3``  STEP_3 (0x004)
4          ``mu_4``  STEP_4 (0x005)
=========  ========  ================

**Writing the steps.** A write to STEP sets all four steps to the value
written. Writes to STEP_2, STEP_3 and STEP_4 then set the steps of iterations
2, 3 and 4 alone. Software for the frozen design that writes STEP and leaves
the reserved addresses 0x003 to 0x005 alone therefore runs every iteration
with one step and gets exactly the output of the frozen design. Software that
did write those addresses now sets the later steps with what it wrote. A block
write of zeros from 0x000 to 0x007, for example, runs iterations 2 to 4 with a
step of 0. Software that wants four values writes STEP first and the other
three after it. We chose this over a STEP that sets iteration 1 alone, because
that would leave older software running iterations 2 to 4 on whatever the
other three registers held. A read of STEP returns ``mu_1``. All four reset to
0x4000 (0.25), and every 16-bit value is valid, so nothing is clamped. A step
of 0 leaves the reserved-tone values unchanged in its iteration, and 0xFFFF is
65,535/65,536.

**When a value takes effect.** The four steps are part of the configuration
and join the snapshot taken at the ``map_start`` tone (section Configuration
snapshot). A step written after a symbol's ``map_start`` reaches only later
symbols, even when that symbol has not yet started its first iteration. The
ring side sends the whole configuration after a register write, and writes
that arrive while a send is in flight wait and go out together in the next
send (the interface description, section Configuration handshake). The four
writes can therefore reach the core in one send or in several, and a symbol
whose ``map_start`` falls between two sends takes some new values and some
old ones. To change all four for a known symbol, the host writes them back to
back before that symbol's first tone and waits once for configuration
current, or holds the lane with its enable bit at 0 while it writes.

**Fewer iterations.** With an iteration count ``N`` below four, iterations 1
to ``N`` use ``mu_1`` to ``mu_N``. The other steps are kept in the snapshot
but not used, and ``N = 0`` uses none.

**Resets.** ``ring_rst_n`` sets all four steps to 0x4000 and the ring side
sends them, while the symbols that the lane already holds finish with their
own snapshot. ``rst_n`` drops the symbols in the lane, as in the frozen
design, and keeps the ring's registers. The ring side then sends the whole
configuration again, all four steps included, and the first symbol taken
after that send is acknowledged uses the four values then held in STEP to
STEP_4.

**Select and multiply.** The select sits in the kernel unit, at its request
register beside the kernel-spectra macro. With each kernel request the lane
presents its symbol's four steps and the number of the iteration in progress
(0 to 3, from the sequencer's pass counter, which holds still for the whole
gap). The unit registers the chosen step where it registered the single step
before, and from there the step follows the macro read into the multiply as
in the frozen design. The weight therefore still comes back 5 cycles after
the request, and the gap and every other figure of the cycle budget are
unchanged. The select adds two multiplexer levels in front of the request
register. In the routed layout of the frozen RTL the single step's path into
that register has +477.9 ps of setup slack at the slow corner, because the
placer put the sequencer's step registers within 3 um of it, and the paths
from the pass counter, about 80 um away, have +263.1 ps. The select is
therefore expected to fit in the cycle, which the ECO's own timing run must
confirm.

The multiply is the frozen one. Each component of the weight (16-bit signed)
is multiplied by the step (16-bit unsigned) as four 21-bit partial products,
one for each 4-bit group of the step. These are summed to 32 bits with 2**15
added and shifted right by 16, which is ``rnd(K*mu, 16)`` with round half up.
The product lies between -2,147,450,880 and 2,147,385,345, so the sum with
its rounding constant fits in 32 bits, and ``Kmu`` lies between -32,767 and
32,767, so no saturation is needed and none is applied. For example, ``K`` of
16,384 (1.0) with a step of 0xFFFF gives 16,384, ``K`` of -32,768 gives
-32,767, and ``K`` of 12,000 with 0x8000 gives 6,000. The delta and the new
value keep their ``sat16`` from section Reserved-tone updater.
