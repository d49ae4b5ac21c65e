First sign-off run
==================

The whole sign-off configuration at commit e2f9ee9 (``signoff run
signoff/augite_cfr.toml -j 4``) on the views of the first route: the
synthesized netlist, the routed DEF and the merged GDS. The run was made once.
A first attempt on the build of commit 00dc405 stopped in the netlist checks,
because a memory clock buffer and its net had one name; the flow was fixed
(commit e2f9ee9) and the route rebuilt with identical figures.

Results of the checks that had finished when this record was written:

=============  ======  ==========================================================
check          result  note
=============  ======  ==========================================================
lock           pass
design         pass
size           pass
structure      pass    one listed latch (the scan lockup)
equiv          pass    compared with ``scan_en`` and ``scan_mode`` at 0
placement      pass
lvs            pass    memories taken as their LEF pins; the kit has no LVS deck
grid           pass
bench          pass
electrical     pass
parasitics     pass
corners        pass
coverage       pass
power          pass    macro power from the limits only, so an estimate
antenna        n/a     the kit has no antenna rules
slack          open    12 of 45 items miss, every one listed as pending
crossings      fail    3 of 6 items miss, listed as pending
=============  ======  ==========================================================

Slack misses, from the run's report::

  fail setup/func/SS: -0.39313 ns, scan_lockup/Q to u_table_cdc.hold[39]$_DFFE_PP_/SI; 1 of 54322 endpoints
  fail removal/shift/SS: -0.044025 ns, ring_rst_n to u_ring_reset_sync.release_stage[0]/RESETN; 4 of 4 endpoints
  fail hold/shift/SS: -0.25231 ns, ring_rst_n to u_ring_reset_seen.meta/D; 198 of 54320 endpoints
  fail output_hold/shift/SS: -0.077087 ns, u_table_cdc.hold[35]/QN to scan_out[5]; 1 of 137 endpoints

The same paths miss at TT and FF by less. Every functional path but the scan
lockup's meets setup and hold at all three corners. The causes are in the
constraints, not the layout: the lockup latch's path into the ring domain
needs the bound that the handshakes have, the reset pins need the same
treatment in ``shift`` as in ``func``, and ``scan_out[5]`` ends on a
``ring_clk`` flop but is timed against ``clk``.

Crossing misses::

  fail qualified/u_config_cdc.hold: scan_out[5] takes u_table_cdc.hold with no select ...
  fail synchroniser/rst_n: ... matches no crossing that an earlier entry has not taken
  fail reset/rst_n: rst_n reaches gen_lane[0].u_lane.u_list.gen_entry[0].u_gate.u_icg.ENA ... and 880 more

The third is a design point: every clock gate's enable includes the core
reset, so that the gates pass the clock during reset, and that term comes
from the reset synchronizer, whose output asserts asynchronously. The reset
scheme wants the raw reset to reach only synchronizer chains.

Not finished when this record was written: routing, drc, clocks, gatesim,
ir, mutants, goals and the others after them. They are not claimed here.
