Sign-off of the designed clock structure
========================================

``make signoff CLOCK_STRUCTURE=designed`` ran at commit f9e2f5a on the
layouts of run record r10, both designs one after the other with four jobs.
Neither signed off::

  SIGNOFF FAIL augite_cfr (not signed off): 26 passed; failed: rtl, clocks
  SIGNOFF FAIL augite_cfr_eco (not signed off): 27 passed; failed: rtl, clocks

Timing, electrical, power, IR drop, DRC, LVS, the bench, coverage, mutants,
the sign-off command's own equivalence and the gate-level checks passed in
both. The record was not kept, so ``runs/signoff.csv`` still holds release
1.0's figures.

Misses
------

::

  fail port_skew/func/SS/clk: 0.04451 ns (at most 0.03545), gen_lane[0].u_lane.u_transform.u_multiply5_b.real_low[10]$_DFF_P_/CLK at 0.2778, mean 0.3223; 1 of 203 port registers over
  fail slew/func/TT: 71.924 ps (at most 60), gen_lane[0].u_lane.u_list.gen_entry[48].stored[3]$_DFF_P_/CLK; 85 of 25918 pins over
  fail macros: 9 of 2113 macro inputs differ from the RTL: gen_lane[0].u_lane.u_updater.u_phase.u_macro/clk, gen_lane[0].u_lane.u_transform.u_twiddles.u_macro/clk, ...
  note: 5 registers of the final netlist have no partner: gen_lane[0].u_lane.u_transform.u_clock_gate.u_icg_second_south_1, ...

* Port skew: sign-off counts 203 port registers, more than the 181 of our
  own check, among them transform registers that the flow does not treat as
  port registers. One of them arrives 44.5 ps before the mean. Our own check
  (14.7 ps over its 181) does not see it.
* Clock slew at the typical corner: 85 register clock pins under the list's
  small clock gates, which are ICGx1 leaves driving 20 flops each, reach
  72 ps against 60 ps. The flow sizes those leaves by arrival at the slow
  corner only.
* Memories against the RTL: the clock pins of the memories behind copied
  gates are driven by gate copies that the check cannot pair with an RTL
  register, so it cannot prove those nine clock inputs. The equivalence
  check itself passes.

Our own equivalence run from any power-up ended without an answer on both
designs (exit 2 after 823 s): the gate copies hold latch states of their own,
so from some power-up states the copies differ. The proof from the resets did
not run, because the make recipe stops after the first mode fails.

Figures
-------

==================================  ==================  ===================
figure (sign-off)                   release 1.0         designed, frozen
==================================  ==================  ===================
setup, SS                           +15.7 ps            +15.2 ps
hold, FF                            +9.3 ps             +10.8 ps
clock latency (clock_latency_ns)    0.3975 ns           0.3223 ns
clock skew, port skew               28.0, 12.5 ps       105.9, 44.5 ps
clock power, typical, workload      11.10 mW            10.28 mW
power, typical, workload            144.27 mW           142.55 mW
IR drop                             2.13%               2.11%
placed cells                        121,564             111,406
==================================  ==================  ===================

The ECO on it: setup +11.8 ps, hold +10.6 ps at FF, clock power 10.35 mW,
1,488 new cells, 169 removed and none moved.

The clock power falls by 7.4%, short of release 1.1's 15% (9.4 mW). The
integration tables generated in this run give the registers' mean ``clk``
insertion as 323.0 ps at SS, 241.2 ps at TT and 194.7 ps at FF, against
398.1, 288.7 and 225.8 ps in release 1.0; they were not committed, since the
default build is still release 1.0's.

Next
----

Balance the leaves at the typical corner as well, or bound their slew; keep
the memories on the original gates or list the copies for the RTL check; run
the equivalence proof from the resets for the designed structure; treat the
sign-off command's port registers as the port leaves; then the clock power
and the ECO's two clock targets.
