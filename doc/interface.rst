augite-CFR interface
====================

augite-CFR takes OFDM symbols from the QAM mapper on its west edge, one tone a
cycle per lane, and sends the time-domain samples to the cyclic-prefix
inserter on its east edge, two samples a cycle per lane. Both streams run on
``clk`` (709 ps). A daisy-chained register ring on the south edge carries the
configuration, the tables and the status on ``ring_clk`` (8 ns), which is
asynchronous to ``clk``. This page gives what can be seen at those ports and in
the registers. The arithmetic and the cycle budget are in the specification.

The number of lanes is the parameter ``LANES`` (1 or 2). Lane vectors are
packed with lane 0 in the low bits, so lane ``L`` of ``map_index`` is
``map_index[12*L+11:12*L]``. The block is built with ``LANES = 1``, so every
lane vector is one lane wide (``map_index`` is 12 bits, ``cp_data_i`` 32)
and only lane 0 exists. This page describes two lanes as the general case,
and says where one lane differs.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 7 9 50

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 709 ps, enters at the midline
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``map_valid``
     - in
     - LANES
     - west
     - ``clk``
     - a tone is offered
   * - ``map_ready``
     - out
     - LANES
     - west
     - ``clk``
     - the lane takes the tone offered in this cycle
   * - ``map_data_i``, ``map_data_q``
     - in
     - 16 x LANES
     - west
     - ``clk``
     - the tone's I and Q, signed
   * - ``map_index``
     - in
     - 12 x LANES
     - west
     - ``clk``
     - tone index, 0 to 4095 in order
   * - ``map_start``
     - in
     - LANES
     - west
     - ``clk``
     - first tone of a symbol
   * - ``map_profile``
     - in
     - 2 x LANES
     - west
     - ``clk``
     - shaping profile, sampled with ``map_start``
   * - ``cp_valid``
     - out
     - LANES
     - east
     - ``clk``
     - two samples are present, no backpressure
   * - ``cp_start``
     - out
     - LANES
     - east
     - ``clk``
     - first cycle of a symbol's output
   * - ``cp_data_i``, ``cp_data_q``
     - out
     - 32 x LANES
     - east
     - ``clk``
     - I and Q of sample a in [15:0] and sample b in [31:16] of each lane's field
   * - ``cp_index``
     - out
     - 24 x LANES
     - east
     - ``clk``
     - position of sample a in [11:0] and sample b in [23:12]
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - ring clock, 8 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_start``
     - in
     - 1 each
     - south
     - ``ring_clk``
     - a beat is present, and it is a packet's first beat
   * - ``ring_in_data``
     - in
     - 32
     - south
     - ``ring_clk``
     - beat from the previous node
   * - ``ring_out_valid``, ``ring_out_start``
     - out
     - 1 each
     - south
     - ``ring_clk``
     - as the inputs, towards the next node
   * - ``ring_out_data``
     - out
     - 32
     - south
     - ``ring_clk``
     - beat to the next node
   * - ``scan_en``
     - in
     - 1
     - south
     - both
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - south
     - both
     - test mode, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - south
     - both
     - one bit for each of the 12 scan chains

Every input and output of the ``map_``, ``cp_`` and ``ring_`` groups is
sampled or launched on the rising edge of its clock. The port budgets are
280 ps on ``map_`` inputs and ``map_ready``, 320 ps on ``cp_`` outputs and
3.2 ns each way on ``ring_``. ``cp_valid`` and ``ring_out_valid`` come
straight from flops. ``map_ready`` comes from a flop and is also held low by
the registered core reset, so it changes only on ``clk`` edges. No output
depends on a data input or a reset pin between clock edges.

Tone input
----------

A tone is transferred in a cycle in which ``map_valid`` and ``map_ready`` of
its lane are both high. The mapper may drop ``map_valid`` between tones, and
the lane does not rely on a refused tone being held. ``map_ready`` does not
depend on the tone offered. It is low in
three cases only: while the lane cannot start a new symbol and the next tone
would start one, while the last tone of a symbol is held (see below), and
in a core reset (see Resets).

A symbol is 4,096 tones with ``map_start`` high on the first and indices 0,
1, ... 4095. ``map_profile`` is sampled with ``map_start`` and ignored on the
other tones. A lane can start a new symbol when its configuration copy is
current, tables-valid is 1, its enable bit is 1 and one of its two slots is
free. A symbol that has begun is always received to its end.

To keep the latency limit when symbols come back to back, the lane holds the
tone with index 4095 (``map_ready`` low) while its other slot holds a symbol
that has not yet started its final pass. The hold ends in the cycle that pass
begins. For a lone symbol there is no hold.

The sequence below shows a symbol start that waits for the lane, an idle
cycle from the mapper, and the held last tone (``-`` is don't care).

=====  =========  =========  =========  =========  ============================
cycle  map_valid  map_ready  map_start  map_index  effect
=====  =========  =========  =========  =========  ============================
0      1          0          1          0          refused, lane cannot start
1      1          1          1          0          tone 0 taken, profile sampled
2      1          1          0          1          tone 1 taken
3      0          1          ``-``      ``-``      nothing
4      1          1          0          2          tone 2 taken
...    ...        ...        ...        ...        ...
k      1          0          0          4095       held, other slot not yet in
                                                   its final pass
k+1    1          1          0          4095       tone 4095 taken, symbol complete
=====  =========  =========  =========  =========  ============================

A tone that breaks the sequence ends the symbol in progress as malformed. The
cases are a ``map_start`` tone in the middle of a symbol, an index out of
sequence and a ``map_start`` tone whose index is not 0. The lane frees the
slot, counts one dropped symbol (``DROPPED_L``) and ignores tones until the
next ``map_start`` with index 0. That may be the tone that caused the drop,
which then starts a new symbol if the lane may take one (enabled, tables
valid, configuration current, a slot free); otherwise it is ignored too.
Nothing of a dropped symbol reaches ``cp_``.

While the lane waits for a symbol, after a complete one or after a reset, a
tone that does not start one (``map_start`` low, or an index other than 0)
counts one dropped symbol, because it marks a long or misaligned symbol. The
tones after it are ignored without counting until a ``map_start`` with index
0. A complete symbol is kept even when such a tone follows it. Inside a symbol
``map_ready`` does not depend on the enable, tables-valid or the
configuration. Only the hold of tone 4095 applies there.

Sample output
-------------

A symbol's output is 2,048 consecutive cycles with ``cp_valid`` high and
``cp_start`` high in the first. Output cycle ``c`` (0 to 2,047) carries the
samples ``q = 2c`` (sample a) and ``q = 2c + 1`` (sample b) in transform
order, and ``cp_index`` gives each sample's position ``bitrev12(q)`` in the
symbol. There is no backpressure, and ``cp_valid`` is low between symbols,
when ``cp_data_i``, ``cp_data_q`` and ``cp_index`` hold no meaning. The
first cycles look like this:

=====  ========  ========  ===============  ===============
cycle  cp_valid  cp_start  index a [11:0]   index b [23:12]
=====  ========  ========  ===============  ===============
0      1         1         0                2048
1      1         0         1024             3072
2      1         0         512              2560
3      1         0         1536             3584
=====  ========  ========  ===============  ===============

Each lane's output follows the order of its input symbols. With two lanes,
the lanes run independently.

Register ring
-------------

The ring node forwards every beat from ``ring_in`` to ``ring_out`` one
``ring_clk`` cycle later (``valid``, ``start`` and ``data`` all registered),
and acts on the packets addressed to it. A packet's first beat is its header
and carries ``ring_in_start`` high. The node counts valid beats, so a packet
can have idle cycles between its beats, and the idle cycles reach
``ring_out`` as they came.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - [31]
     - response
     - set by the node that acted on the packet
   * - [30:24]
     - hop count
     - number of nodes still to pass before the addressed one
   * - [23]
     - write
     - 1 write, 0 read
   * - [22:20]
     - space
     - see the table below
   * - [19:12]
     - zero
     - sent as 0, ignored
   * - [11:0]
     - address
     - register or table word

.. list-table:: Spaces
   :header-rows: 1
   :widths: 8 26 10 56

   * - space
     - contents
     - beats
     - data
   * - 0
     - registers
     - 2
     - one 32-bit beat
   * - 1
     - transform twiddles (every lane)
     - 3
     - word [31:0], then word [63:32]; address [7:0]
   * - 2
     - updater phase table (every lane)
     - 3
     - as space 1
   * - 3
     - kernel spectra (shared)
     - 3
     - as space 1
   * - 4
     - reserved-tone map (shared)
     - 3
     - as space 1; address [6:0]
   * - 5 to 7
     - none
     - 2
     - ignored

A header with response 0 and a hop count that is not zero is forwarded with
the hop count less one. A header with response 0 and hop count 0 is acted on
and forwarded with response 1. A header with response 1 is forwarded
unchanged, so a packet is acted on by one node at most, and a packet that
comes back to the host with response 0 reached no node.

Acting on a packet means the following. A register write stores the data
beat. A register read replaces the data beat by the register's value as it is
forwarded. A table write goes to the table channel (see Loading tables). The
tables are write-only, so a table read is forwarded with response set and its
data unchanged. A packet for spaces 5 to 7 is forwarded with response set and
has no other effect. Address bits above the table's word address are ignored.

Beats after a packet's last one and before the next start beat are forwarded
unchanged and ignored. A start beat in the middle of a packet begins a new
packet and abandons the old one, which then has no effect. After a ring reset
the node forwards beats again but acts on none until the next start beat.

Table packets for this node must be sent without idle cycles between their
beats and must start at least 10 ``ring_clk`` cycles apart.
Each table word crosses to ``clk`` in its own four-phase transfer, and a
second word that arrives while the first is still in transfer is dropped and
counted. Register packets have no spacing rule.

Registers
---------

Registers are 32 bits at 12-bit word addresses (space 0). Bits not listed read
0 and ignore writes. Addresses not listed read 0 and ignore writes, as do
writes to read-only registers.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 50 16

   * - address
     - name
     - access
     - fields
     - default
   * - 0x000
     - CONTROL
     - RW
     - [1:0] lane enable, [4] tables-valid
     - 0
   * - 0x001
     - ITERATIONS
     - RW
     - [2:0] iteration count, a write above 4 stores 4
     - 4
   * - 0x002
     - STEP
     - RW
     - [15:0] step size, unsigned with 16 fraction bits
     - 0x4000
   * - 0x003 to 0x005
     - reserved
     - RO
     - read 0, kept for three more step sizes
     - 0
   * - 0x008 + p
     - PROFILE0 to 3
     - RW
     - [15:0] clip level, [23:16] reserved-tone count, a count above 128 stores 128
     - clip 0x2000, count 0
   * - 0x010
     - STATUS
     - RO, [8] W1C
     - [1:0] lane idle, [4] writable, [5] configuration current, [6] core in
       reset, [8] reload
     - see below
   * - 0x011
     - TABLE_DROPS
     - RO
     - [15:0] table writes dropped, wraps
     - 0
   * - 0x020 + 16L
     - DROPPED_L
     - RO
     - [15:0] malformed symbols of lane L, wraps
     - 0
   * - 0x021 + 16L
     - OVERRUNS_L
     - RO
     - [15:0] symbols of lane L with a map overrun, wraps
     - 0
   * - 0x022 + 16L
     - DONE_L
     - RO
     - [15:0] symbols of lane L finished, wraps
     - 0

The ECO configuration uses 0x003 to 0x005 for the steps of iterations 2 to 4 (section Registers in the ECO configuration).

A read returns the stored value, so a clamped write reads back clamped (write
7 to ITERATIONS and read 4). The registers from 0x000 to 0x00F live in the
ring domain and take a write at once. ``TABLE_DROPS`` is also counted in the
ring domain and is cleared by ``ring_rst_n``.

The lane counters are counted in the core domain, are cleared by ``rst_n`` and
reach the ring with the status. They and the lane idle bits in STATUS are at
most 16 ``ring_clk`` cycles late. ``DONE_L`` counts a symbol when its last
sample leaves ``cp_``. ``OVERRUNS_L`` counts a symbol at most once, for a
reserved-tone value that the merge could not fetch in time (the
specification, section Merge, gives the maps that cannot overrun).

With ``LANES = 1`` the counters of lane 1 (0x030 to 0x032) and its idle bit
in STATUS read 0, and the writable bit looks only at lane 0. CONTROL bit 1 is
stored and reads back as written, but it has no effect.

The STATUS fields are:

* lane idle: the lane receives no symbol, both slots are empty and its
  pipeline is drained, as of the last status from the core;
* configuration current: the last status carries the generation of the last
  configuration sent, and no configuration change waits to be sent;
* writable: tables-valid is 0 in CONTROL, the configuration is current and
  every lane is idle in that same status;
* core in reset: the ring's synchronized copy of ``rst_n`` is asserted;
* reload: a table write was refused or abandoned because of a core reset.
  It stays set until 1 is written to bit 8. A refusal in the same cycle as
  that write leaves it set.

From 4 ``ring_clk`` cycles after ``rst_n`` is asserted until a status sent
after its release arrives, lane idle, configuration current and writable read
0, and the lane counters read 0.

Configuration handshake
-----------------------

CONTROL, ITERATIONS, STEP and PROFILE0 to 3 form the configuration. After a
write to any of them, and after the release of either reset, the ring side
sends the whole configuration to ``clk`` as held data behind a four-phase
request and acknowledge, with a 2-bit generation that counts each send.
Writes that come while a send is in flight wait and go out together in the
next send. The core sends its status back the same way, continuously. Each
status carries the generation of the configuration that the core holds, the
lanes' idle bits and the lane counters.

"Configuration current" therefore means that the core has acknowledged the
latest configuration, and the ring has seen it do so. A status whose
generation is older never counts, so an idle report that the core sent
before it took the new configuration cannot make the block writable. After
either reset, configuration current and writable read 0 until a status sent
after that reset has arrived. Configuration current reads 1 within 32
``ring_clk`` cycles of the last configuration write or of the later reset
release.

Each symbol uses the configuration that the core held in the cycle its
``map_start`` tone was taken, and keeps it until its final pass ends. The
profile's reserved-tone list is built when the symbol's processing starts,
from the map of that symbol's own profile. The tables cannot change while
any slot holds a symbol, so that map is the one in force at ``map_start``.

Loading tables
--------------

The twiddle, phase, kernel and map macros are single-port and serve the
lanes during a symbol, so they are written only while every lane is idle and
tables-valid is 0. The host loads them as follows:

1. Write CONTROL with tables-valid 0, leaving the lane enables as they are.
   Each lane finishes the symbols it holds and then refuses new ones.
2. Read STATUS until writable is 1. It stays 1 until a configuration
   register is written, because no lane can start a symbol while
   tables-valid is 0.
3. Write the table words, table packets at least 10 ``ring_clk`` cycles
   apart. Twiddle and phase words go to every lane.
4. Read TABLE_DROPS and STATUS. If the count moved or reload is set, clear
   reload and repeat from step 2.
5. Write CONTROL with tables-valid 1.

A table write is taken when STATUS would read writable 1, the core is not in
reset and the table channel is idle. Any other table write is dropped and
counts one in TABLE_DROPS. The full set of 896 words takes about 72 us at
10 cycles a word. Writing a configuration register during a load makes
writable drop until the new generation is acknowledged, and table writes in
that window are dropped, so the load should touch CONTROL only at its start
and end. The macros are not reset, so after power-up the tables must be loaded
before the first symbol, and tables survive both resets.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Both clocks must run during a
reset. A reset of one domain alone leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - ``map_``
     - ``map_ready`` low from the first ``clk`` edge after the assertion
       until the configuration is current again
     - a symbol in reception is received, new symbols are refused until the
       configuration is current again
   * - lanes
     - symbols in flight dropped without a count, lane counters cleared
     - symbols held are finished and sent
   * - ``cp_``
     - ``cp_valid`` low, an output in progress stops
     - unaffected
   * - ring
     - forwards and acts as normal, registers kept, table writes refused and
       counted, reload set, a pending table transfer abandoned with the same
       effect
     - ``ring_out_valid`` low from the first ``ring_clk`` edge that samples
       the assertion, beats not forwarded, registers to defaults,
       TABLE_DROPS cleared, and a table word still in transfer is written
       or lost, so a load that the reset cuts is repeated
   * - afterwards
     - the ring side resends the whole configuration
     - the ring side resends the defaults

Both together give the union of the two. In the first cycle after
``rst_n`` rises, ``map_ready`` is still low and the ring works on. Beats on
the first two rising edges of ``ring_clk`` after ``ring_rst_n`` rises are not
taken (three, if the release falls close to an edge), and from then on every
beat is forwarded.

Each reset must be held for at least 6 ``ring_clk`` cycles (48 ns). The
longer case is ``rst_n`` alone, because the ring side must see it and bring
the configuration handshake to idle before the core comes out of reset:

* 1 cycle until the first ``ring_clk`` edge that samples the assertion;
* 2 cycles through the ring side's synchronizer of ``rst_n``;
* 1 cycle for the ring side to drop its request, abandon a pending table
  transfer and set reload;
* 2 cycles for the core's acknowledge, already reset low, to pass the ring
  side's two-flop synchronizer, so that no stale acknowledge can complete the
  resend.

The core side needs far less (two ``clk`` edges in its reset synchronizer,
one into the registered copy that the core logic uses, one for the clock gates
to open and one synchronous reset edge, about 3.5 ns). ``map_ready`` keeps its
value until the first rising ``clk`` edge after ``rst_n`` is asserted and is
low from that edge on. A tone taken at that edge is dropped with its symbol,
as every symbol in flight is. ``cp_valid`` and ``cp_start`` fall on the second
edge.
``ring_rst_n`` alone needs 4 ``ring_clk`` cycles (one to sample, two in the
synchronizer, one synchronous reset edge) and the core's two-flop view of it
fits inside them.

Scan
----

``scan_en`` and ``scan_mode`` must be held at 0 in functional operation. In
``shift`` both clocks run in phase at 10 ns. ``scan_en`` is the test enable
of every clock gate, and with ``scan_mode`` high the reset synchronizers pass
the reset pins straight through. The 12 chains are balanced within 5% of
each other. The ring domain's flops are at the tail of one chain, behind a
lockup latch. Until scan is inserted in synthesis, ``scan_out`` is driven 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - both lanes read the kernel or map macro (``LANES = 2``)
     - fixed slots, lane 0 in even ``clk`` cycles and lane 1 in odd ones, so
       they never meet and every read has a fixed latency. With one lane,
       lane 0 keeps to the even cycles
   * - a table write against a lane's reads of a table
     - cannot happen, tables are written only while every lane is idle and
       tables-valid is 0
   * - a ring write to the configuration during a symbol
     - that symbol keeps its snapshot. A symbol whose ``map_start`` is taken
       after STATUS shows the new generation as current uses the new values,
       one taken before the write packet reaches the node uses the old ones,
       and in between either may happen
   * - a third symbol while both slots are busy
     - ``map_ready`` low at its first tone until a slot is free
   * - a table write while tables-valid is 1
     - dropped, TABLE_DROPS counts one, the tables and the output are
       unchanged
   * - a table write while ``rst_n`` holds the core
     - refused, TABLE_DROPS counts one, reload set
   * - a table write racing a ``map_start`` just after tables-valid is cleared
     - the symbol is taken and processed with the old tables, and the table
       write is dropped and counted, because writable needs a status with the
       new generation showing every lane idle
   * - two table packets closer than 10 ``ring_clk`` cycles
     - the second is dropped and counted if it starts 5 ``ring_clk`` cycles
       or less after the last table packet that was taken, and taken from 6
       cycles on
   * - a register write and a read of the same address in one packet stream
     - done in packet order, a read after a write returns the written
       (clamped) value
   * - the merge and the updater on the value macro
     - never in the same cycle, the updater runs between passes

Registers in the ECO configuration
----------------------------------

This section holds for the ECO configuration only, the frozen RTL with the
four-step patch applied. There each iteration of a symbol has its own step
size, and the three reserved addresses after STEP hold the steps of
iterations 2 to 4. The specification, section Four step sizes in the ECO
configuration, gives their use in the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 50 16

   * - address
     - name
     - access
     - fields
     - default
   * - 0x002
     - STEP
     - RW
     - [15:0] step of iteration 1, unsigned with 16 fraction bits. A write
       also sets STEP_2, STEP_3 and STEP_4 to the value written
     - 0x4000
   * - 0x003
     - STEP_2
     - RW
     - [15:0] step of iteration 2
     - 0x4000
   * - 0x004
     - STEP_3
     - RW
     - [15:0] step of iteration 3
     - 0x4000
   * - 0x005
     - STEP_4
     - RW
     - [15:0] step of iteration 4
     - 0x4000

Bits [31:16] read 0 and ignore writes, and no value is clamped. A host that
writes STEP and leaves 0x003 to 0x005 alone sets one step for every iteration
and gets the frozen design's output. Software that wrote those reserved
addresses now sets the later steps with what it wrote, so a block write of
zeros from 0x000 to 0x007 runs iterations 2 to 4 with a step of 0. A host
that wants four values writes STEP first. For example, the registers read as
follows after each event:

====================  ======  ======  ======  ======
after                 STEP    STEP_2  STEP_3  STEP_4
====================  ======  ======  ======  ======
``ring_rst_n``        0x4000  0x4000  0x4000  0x4000
STEP = 0x8000         0x8000  0x8000  0x8000  0x8000
STEP_3 = 0x2000       0x8000  0x8000  0x2000  0x8000
STEP_4 = 0x1000       0x8000  0x8000  0x2000  0x1000
STEP = 0x6000         0x6000  0x6000  0x6000  0x6000
====================  ======  ======  ======  ======

STEP to STEP_4 belong to the configuration (section Configuration
handshake). A write to any of them is stored at once and never dropped. The
ring side then sends the whole configuration to ``clk``, and writes that
arrive while a send is in flight wait and go out together in the next send,
so the host can write the four registers back to back and wait once for
configuration current. Configuration current and writable read 0 until the
last send is acknowledged, so steps are not written during a table load
(section Loading tables). Each symbol keeps the four steps that the core held
in the cycle its ``map_start`` tone was taken. The four writes may reach the
core in more than one send, so a symbol taken while the host is still writing
can mix old and new values. A host that needs the four to change together
waits for configuration current before it sends the next symbol, or clears
the lane's enable bit while it writes.

Both resets treat the steps as the other configuration registers.
``ring_rst_n`` returns all four to 0x4000 and the ring side sends those
defaults, while the symbols held finish with their own steps. ``rst_n`` drops
the symbols in the lane and keeps the registers, and the ring side sends all
four again with the rest of the configuration after the release. The first
symbol taken after that uses them.

Nothing else changes at the ports. The pins, the packet format, the spaces,
the timing of every port and the cycle budget are those of the frozen
design. Reads of 0x003 to 0x005 return the steps instead of 0, while 0x006
and 0x007 still read 0. The ``cp_`` samples differ from the frozen design's
only for symbols whose four steps are not all equal.
