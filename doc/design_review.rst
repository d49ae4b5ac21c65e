augite-CFR design review
========================

Before design work the plan was given, with the block's requirements only, to
reviewers who had no part in it, and they tried to break it by working
concrete cases through it. The table records each fault they could show, with
its failing case, and the fix that the plan and the specification now carry.
Rows R15 to R17 come from the same kind of review of the ring's table channel
and the symbol snapshot, done when those were worked out in detail. A serious
fault breaks the function or a limit, and a minor one gives a wrong result in
a corner case or eats a margin.

The tests named in the last column are runs of the top-level testbench (for
example ``back_to_back``), the four-state reset simulation and the scan shift
simulation, or stages of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - If the frame buffer supplies only the first stage's pairs, the
       transform needs delay lines of 1,024, 512 and 256 samples on both
       paths. That is 3,584 samples against the 2,048 the listed macros hold,
       plus 510 samples (16,320 flops) for the shorter lines.
     - The frame buffer's read order supplies the whole first radix-2\
       :sup:`2` stage pair (tones n, n+1024, n+2048, n+3072 in one cycle).
       The lines become 512, 512, 256, 256, 128 and 128 samples, one to a
       listed macro, with 254 samples a lane in flops, and a pass gets about
       1,024 cycles shorter.
     - the first synthesis, run record r01 (19 memories at ``LANES = 1``,
       8,128 flops in the lines under 128 samples), and every testbench
       run, which checks the transform bit for bit against the model
   * - R2
     - serious
     - Reserved tones that share a read cycle (100 and 2148, say) need two
       value reads in one cycle from a single-port macro, and lane 1 gets only
       32 shared-map reads while the merge meets 128 reserved tones in 128
       cycles. The merge either stalls past 25,200 cycles or merges wrong
       values.
     - Each symbol gets a local list of its profile's tones, and the merge
       fetches values ahead in merge order through a 16-entry queue. The
       specification states the maps that cannot overrun. For any other map a
       late value merges as zero and the overrun is counted, as in the model.
     - ``worst_map`` (128 tones in a row in one quarter, 64 pairs n, n+2048),
       ``crafted`` (maps that overrun), ``symbol_cycles`` within 25,200
   * - R3
     - serious
     - A table written over the ring while the lanes run meets a read of the
       single-port twiddle or phase macro and loses a beat, and a map word
       rewritten in pass 3 puts a reserved value on a data tone.
     - Tables are written only while tables-valid is 0 and every lane is
       idle. Clearing tables-valid stops each lane at its next symbol
       boundary, and any other table write is dropped and counted. The shared
       macros are split into even and odd cycles between the lanes and give
       the ring no slot.
     - ``tables`` (a write into each table during a symbol is dropped,
       counted and leaves the output unchanged, then a load with tables-valid
       0 changes it)
   * - R4
     - serious
     - A ring reset alone held ``cp_valid`` low and lost 158 samples in
       mid-symbol. A core reset alone stopped the ring forwarding and cut the
       packets of the chip's other blocks.
     - ``map_ready`` and ``cp_valid`` follow ``rst_n`` only, forwarding
       follows ``ring_rst_n`` only, and the interface description gives each
       reset's effect and minimum length.
     - ``core_reset``, ``ring_reset`` (each alone in mid-traffic, both
       together, an access in the first cycle after each release)
   * - R5
     - serious
     - With synchronous resets behind idle clock gates, gated flops see no
       edge during reset, so ``cp_valid`` stays unknown in a four-state run or
       holds a random 1.
     - Clock gates pass the clock while their domain is in reset, the flops
       that drive port controls are never gated, and the minimum reset length
       includes the gate's latency.
     - four-state reset simulation of the routed netlist (``make reset-x``,
       no control output unknown), ``reset_sweep`` from a random start
   * - R6
     - serious
     - With a toggle-synchronized configuration, the core's copy after a reset
       of one domain depends on how many writes came before it (count 4 and
       enable 1 in the ring, defaults in the lanes).
     - A four-phase request and acknowledge with both ends reset to idle. The
       ring side resends the whole configuration after either reset, and a
       lane keeps ``map_ready`` low until its copy is current.
     - ``reset_sweep`` (each reset in each cycle of a transfer, from a random
       start), ``core_reset``, ``ring_reset``
   * - R7
     - serious
     - Out-of-range values and malformed symbols. An iteration count of 5
       gives 30,300 cycles a symbol, a reserved-tone count of 200 gives a
       1,660-cycle gap, a ``map_start`` after index 4093 leaves a word
       unwritten, and a tone after 4095 lands in the slot being iterated.
     - The iteration count is clamped to 4 and the reserved-tone count to 128
       when written. The packer drops short, long and out-of-order symbols,
       frees the slot, counts the event and waits for the next ``map_start``.
     - ``malformed`` (count 7, reserved count 200, a short symbol, an index
       gap, a profile change after ``map_start``, a tone after a complete
       symbol, a ``map_start`` at index 5)
   * - R8
     - serious
     - The latency limit held only for an idle lane. Two symbols back to back
       at one tone a cycle give about 41,900 cycles from the second one's last
       tone to its first sample.
     - ``map_ready`` holds a waiting symbol's last tone until the other slot's
       symbol starts its final pass, which bounds the latency at about 20,700
       cycles (the plan, section Cycle budget).
     - ``back_to_back``, with ``bench_max_latency_cycles`` at most 24,000
   * - R9
     - minor
     - Octant folding into 512 entries has no entry at 45 degrees (addresses
       512, 1536, 2560 and 3584), so the updater and the transform's W^512 are
       off by 45 degrees.
     - The read logic substitutes the constant (11585, 11585) after the read
       register when the folded entry is 512.
     - ``crafted`` (tone 1 reserved with a peak at position 512), and the
       transform against the model in every run
   * - R10
     - minor
     - The phase address used the reserved tone's rank k in place of its tone
       index.
     - The address is (t_k x n) mod 4096, with t_k from the lane's list.
     - ``worst_map`` (a profile whose first reserved tone is not 0), checked
       against the model
   * - R11
     - minor
     - Frame-buffer pin channels of 10 to 13 um leave rows too short for tap
       cells and are 94% full with 534 pins.
     - Channels of 16.6 um, which leave rows of about 14.4 um between the
       halos and are a little over half full (estimate). The one-lane north
       row then ends 208.8 um from the west core edge, of 262.5 um.
     - tap rule in the early sign-off check, the floorplan check in CI (no
       row piece under 14 um), the global-route congestion map
   * - R12
     - minor
     - A crafted full-scale spectrum drives a transform output to 41,720,
       beyond 16 bits.
     - Saturation after every transform stage and in the updater, the same in
       the model.
     - ``crafted`` (full-scale spectra)
   * - R13
     - minor
     - Two equal magnitudes in one cycle competing for eighth place have no
       defined winner.
     - The first of the pair in output order wins, in the RTL and the model.
     - ``crafted`` (eighth and ninth peaks equal in one cycle)
   * - R14
     - minor
     - After a ring reset in mid-packet the node takes a data beat for a
       header.
     - ``ring_in_start`` and ``ring_out_start`` mark each packet's first
       beat, and after a reset the node acts on nothing until a start beat.
     - ``ring_reset`` (a reset in mid-packet, then a read and a write)
   * - R15
     - serious
     - The host clears tables-valid while a lane takes a ``map_start``. A
       status that the core sent before the cleared bit reached it shows the
       lane idle, the ring reads that as writable, and a table write reaches a
       lane that has just started a symbol.
     - Each status carries the generation of the configuration the core
       holds. Writable counts only a status with the current generation, in
       which the lanes' copy has tables-valid 0 and every lane is idle.
     - ``tables`` (a map write in the packet after tables-valid is cleared,
       while lane 0 takes a ``map_start``, is dropped and counted)
   * - R16
     - serious
     - Table writes accepted during a core-only reset are lost without a
       count, and the host believes the tables are loaded.
     - The ring refuses table writes while it sees the core in reset, counts
       them and sets the sticky reload bit in STATUS. A transfer still pending
       when the reset arrives is abandoned, counted and sets reload too.
     - ``core_reset`` (table writes during the reset, reload set, kept, and
       cleared by writing 1)
   * - R17
     - serious
     - The reserved-tone list and the configuration snapshot were not tied to
       a symbol slot. A clip change or a ring reset between a waiting
       symbol's ``map_start`` and its first pass reaches that symbol.
     - Each slot takes its own snapshot at ``map_start``, and the list is
       built when the symbol's processing starts, from the symbol's own
       profile. Tables cannot change while any slot holds a symbol, so the
       map it reads is the one in force at ``map_start``.
     - ``snapshot`` (a clip change and a ring reset while symbol B waits in
       the other slot)

The reviewers also worked through these and found them sound: the frame
buffer's packing and slot use, the even and odd sharing of the shared
macros, the phase-table read path (about 400 ps left after a derated 240 ps
macro access, an estimate from the typical-only macro timing), the pin
counts against the edge lengths, the die size from 62% utilization, the ECO
reserve, and the lockup latch between the two domains in ``shift``.

Review of the one-lane plan
---------------------------

Building one lane changed the floorplan, so the plan was reviewed again in the
same way, from the requirements and the plan only. The findings and what
became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 30 16

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - N1
     - serious
     - A core of 748 rows is 4,207.5 M4 pitches tall, so the south row,
       hung from the bottom core edge, would have its M4 pins halfway between
       tracks.
     - None needed. The macros are placed so that their pins land on the
       tracks: a check of every memory pin in the placed design against the
       M4 track grid found none off a track.
     - pin check on the placed DEF of commit e95a170
   * - N2
     - serious
     - ``map_ready`` comes from a flop with a synchronous reset. When
       ``rst_n`` falls within a cycle, the port is still high at the next edge,
       the mapper counts a tone as sent, and the lane resets at that edge and
       loses it.
     - The lost tone belongs to a symbol that the reset drops without a count,
       as it drops every symbol in flight. ``map_ready`` is gated by the
       registered core reset, so it is low from the first ``clk`` edge after
       the assertion and changes on clock edges only.
     - ``core_reset``, ``reset_sweep`` (resets in mid-traffic) and
       ``reset_in_cycle`` (``rst_n`` asserted at points inside a cycle)
   * - N3
     - minor
     - The spacing rule for table packets counted from their first beats,
       while packets may have idle cycles between beats. A packet whose last
       beat comes late still holds the table channel when the next packet,
       started 10 cycles later, completes its word, which is then dropped.
     - Table packets are sent without idle cycles between their beats, as the
       interface description now states.
     - ``tables``
   * - N4
     - minor
     - The gap ends when the next pass's first sample enters the transform,
       3 cycles after its first frame-buffer read, but the measurement
       subtracted a pass counted from that read, which made the figure 3
       cycles short.
     - The pass is stated from the first sample entering the transform
       (3,107 cycles), and the testbench subtracts that.
     - every testbench run (``FIGURE pass_gap_cycles``)
   * - N5
     - minor
     - The spare cells have no function in the frozen netlist.
     - None. The spare cells are there for the planned functional change,
       which the block's requirements announce. Their inputs are tied low, so
       their outputs never switch.
     - placement (spare cells placed near the updater and the ring node)

Review of the clock structure of release 1.1
---------------------------------------------

The plan's section on the designed ``clk`` structure was given, with the
requirements, the plan and the run records of release 1.0, to one reviewer,
who worked equal-region taps, buffer sites, a stage-by-stage insertion
budget, the late change's clock gates and the chip's balancing against the
block's insertion through it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - serious
     - Sixteen equal regions of 65.6 x 50.5 um hold from about 540 to 2,400
       sinks. Identical tap buffers then differ by some 23 ps at the slow
       corner (a BUFx24 at 23 fF against 92 fF), and the ``map_`` pins, from
       47.1 to 115.0 um, span three regions, so the port registers spread
       over more than 21 ps.
     - Taps where the sinks are, in the band and the east column, with the
       north channels fed from band taps. The latest tap sets the target, and
       lighter taps are padded to it, never a heavy one.
     - the clock-tree and route stages' report of each tap's sink arrivals
       (19.4 ps over the taps' means in run record r12); the target check of
       the port registers' spread (21 ps), met with 8.0 ps in run record r12
       after 23.2 ps in r09
   * - R19
     - moderate
     - Nine region centres and five northern branch points fall on memories
       (``u_delay256_a`` and frame buffers 1, 3, 5 and 7) or in their halos,
       so their buffers move 2 to 20 um and the tree is no longer balanced by
       construction.
     - Every trunk and tap buffer has a named site in the plan, each in the
       band or the east column, clear of memories and halos.
     - the same tap report, and the clock-tree stage's check of every trunk
       and tap buffer against the memories and their halos, which stops the
       stage on an overlap
   * - R20
     - serious
     - A 300 ps insertion target does not follow from the stages. The port
       buffer, root and four H-tree levels take about 218 ps over 305 um at
       36 ps a stage, a copied ICGx1 56 ps and two or three leaf levels 73 to
       110 ps, so 347 to 383 ps.
     - The plan's stage budget from each stage's delay at its real load,
       with six stages below the port, LVT buffers on the trunk and the taps,
       and ICGx5 gate copies. The bound is 340 ps, and the budget gives 320.
     - the route stage's port-register arrival line (326.9 ps in run record
       r12) and the target check
   * - R21
     - serious
     - The ECO's 24 new clock gates hung on a tap net add about 50 fF and
       clock every frozen register under that tap some 15 ps later, against
       about 2 ps of the ECO's hold margin and +11.3 ps of setup in the
       flow. Hung lower, they repeat the release 1.0 attempt that left a
       port register 0.1 ps of hold.
     - The frozen tree carries the ECO's clock point, a tap-level branch
       beside the ECO reserve loaded with spare clock gates, which the ECO
       takes. No frozen register's arrival may move by more than 2 ps.
     - the ECO stage's report of every frozen register's arrival change
       against the frozen route's, and the ECO's sign-off; the clock point is
       built (plan, section Clocks); its new registers arrive up to
       31.8 ps after the frozen ones under their tap against 30 ps, and the
       2 ps bound is not met after three attempts (run record r13)
   * - R22
     - moderate
     - The chip balanced its tree to the handed-off insertion (398.1 ps SS,
       288.7 ps TT, 225.8 ps FF). With about 100 ps less in the block and the
       chip's tree unchanged, a ``map_`` input at its 280 ps budget leaves
       310 ps instead of 408 ps, and the ``cp_`` outputs change some 55 ps
       earlier at FF, which no check in the block sees.
     - The integration notes give the new insertion at each corner as a
       window and say that it has moved and that the chip's tree must be
       balanced again. Tables, SDC and Liberty are generated afresh for both
       designs.
     - ``make handoff`` and ``make integration-tables``, which ``make
       signoff`` runs afresh for both designs; the integration notes give
       release 1.1's windows at each corner from the routed layout of
       commit 9c7ffe1 (section Clocks)

Review of the late change
-------------------------

The plan of the late change (the specification's section on four step sizes
in the ECO configuration and the interface description's section on its
registers) was given, with the requirements only, to one more reviewer, who
worked steps written between ``map_start`` and an iteration, resets in
between, iteration counts below four, steps of 0 and 0xFFFF, the multiply's
width and rounding and the new select's timing through it. The tests named
are runs of the ECO configuration's testbench and of the reference model's
tests.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The plan said that symbols held in the lane finish with their own
       snapshot after either reset. A core reset in iteration 2 clears the
       snapshot, the pass counter and the frame buffer's state, so the rest
       of the symbol cannot come out, and a testbench written from the plan
       would wait for it.
     - The sentence now holds for ``ring_rst_n`` alone. After ``rst_n`` the
       symbols in the lane are dropped, as in the frozen design, and the
       first symbol taken after the resend uses the four values then held.
     - ``steps`` (a core reset with step writes during it) and
       ``core_reset``
   * - E2
     - serious
     - A configuration transfer lasts at least 16 ns while ring writes can
       come 8 ns apart. STEP = 0x8000 and then STEP_3 = 0x2000 in the next
       ring cycle could, by the plan's text, be sent later, dropped, stored
       unsent or changed while on the transfer's bus.
     - The plan now states the frozen handshake's rule: the held word is
       stable for the whole transfer, and a write during a transfer starts
       one more transfer after the acknowledgement, so no write is lost. A
       host may write all four registers back to back and wait once for
       configuration current.
     - ``steps`` (the four registers written in consecutive packets)
   * - E3
     - minor
     - The select in the shared kernel unit takes 64 step nets and the
       iteration number into the macro's side, through channels thinned by
       the M7 reservation, and the plan gave no slack for the path.
     - The select stays beside the kernel-spectra macro, where the
       requirements put the scaling. On the frozen layout the step path
       into the multiplier's request register has +477.9 ps at the slow
       corner and the iteration number's path +263.1 ps, and the ECO's own
       timing run confirms the figure after the change.
     - the ECO's routed timing and its sign-off run
   * - E4
     - minor
     - Software for the frozen design that also writes the reserved
       addresses 0x003 to 0x005 (for example 0 while it clears 0x000 to
       0x007) runs iterations 2 to 4 with a step of 0 in the ECO.
     - The interface description states that the output equals the frozen
       design's only for software that never writes 0x003 to 0x005.
     - reference model test of the register writes
   * - E5
     - minor
     - Two pointer lines stood apart from the paragraphs that need them.
     - None needed. In the documents each pointer stands as a paragraph of
       its own section, which the extract given to the review did not show.
     - none needed
