The new top tree balanced on its global routes (run t33)
========================================================

Run t33 answers run t32's finding (record "The new top tree routed"): the
placement's estimate had put group 4's centre level with its edges, and
the extraction of the route put it 50 ps later at SS. The tree stage now
estimates clock wires on M5 (the ``clock_wire_layer`` setting, which the
new script had left out), balances every end at SS and FF by the mean of
the delay stages each corner asks for, and then routes the tree globally
and balances it twice more on the global routes' parasitics, where a late
end gives back delay stages of the rounds above. The partitions' targets
are their ``clk`` pins plus their boundary registers' mean arrival at each
corner (223.5 ps at SS, 140.5 ps at FF). Repair after the tree stays on the
placement's estimate: on the global routes' parasitics ``repair_design``
had repaired no net of 22,711 after 8 minutes in the first trial, which was
stopped. The run is commit 1cc9a3b's flow at 8 threads from release 1.1's
placement, with the hold ECO of commit fd3fa80.

Tree stage (676 s)
------------------

::

  [INFO FLW-0106] before the balance: 336 ends at SS 259.7 to 435.1 ps (10% 269.4, median 279.8, 90% 359.9); FF 159.8 to 286.8 ps (...); target 435.1 ps at SS, 286.8 ps at FF
  [INFO FLW-0048] 184 delay buffers; 336 ends at SS 427.1 to 462.9 ps (10% 437.3, median 448.8, 90% 458.6); FF 267.8 to 291.7 ps (10% 272.2, median 281.5, 90% 285.7)
  [INFO FLW-0152] on global routes: 337 ends at SS 210.1 to 552.6 ps (10% 484.2, median 500.9, 90% 512.3); FF 150.5 to 348.0 ps (10% 305.5, median 315.4, 90% 323.3); target 456.4 ps at SS, 305.7 ps at FF
  [INFO FLW-0153] routed balance round 0 from ...: 2 delay buffers added, 135 removed
  [INFO FLW-0153] routed balance round 1 from ... SS 205.5 to 502.5 ps (10% 436.9, median 471.1, 90% 485.9) ...: 50 delay buffers added, 11 removed
  [INFO FLW-0154] on global routes after the balance: 337 ends at SS 205.5 to 502.0 ps (10% 459.0, median 473.2, 90% 485.3); FF 147.3 to 315.5 ps (10% 290.3, median 300.0, 90% 304.6)

The end at about 205 ps is the select registers' trunk net, which can't
take delay. On the global routes the ends stand 17 ps after the partitions
at SS (median 473.2 against 456.4) and 6 ps before them at FF (300.0
against 305.7): group 4's paths scale by about 1.58 from FF to SS and the
partitions' by 1.49, so one kind of delay stage can't meet both, and the
mean of the two corners' asks leaves them so.

The tree stage's hold repair put in 2,988 hold buffers (run t32: 3,500;
release 1.1: 4,852):

.. list-table:: Hold buffers of the tree stage
   :header-rows: 1

   * - class
     - release 1.1
     - run t32
     - run t33
   * - ports
     - 1,520
     - 2,179
     - 1,803
   * - scan hops
     - 1,413
     - 603
     - 585
   * - SRAM inputs
     - 661
     - 483
     - 459
   * - gated branches
     - 982
     - 1
     - 1
   * - other
     - 276
     - 234
     - 141
   * - all
     - 4,852
     - 3,500
     - 2,988

Global and detailed routing
---------------------------

Global routing took 715 s with no gcell over capacity (the flow's timer:
WNS +0.9 ps, worst hold -31.8 ps on the flow constraints, 26,601 cells);
detailed routing 26 minutes with no violation.

.. list-table:: Register clock arrivals of the routed tree, extraction (ps)
   :header-rows: 1

   * - run
     - SS 1st to 99th percentile
     - SS west / centre / east
     - SS partitions' ``clk`` pins
     - FF 1st to 99th percentile
     - FF west / centre / east
     - FF partitions' ``clk`` pins
   * - t32
     - 453.5 to 558.7
     - 469.2 / 511.1 / 454.3
     - 208.8 to 232.3
     - 299.7 to 348.9
     - 307.6 / 318.4 / 300.1
     - 144.4 to 157.8
   * - t33
     - 451.4 to 491.0
     - 474.4 / 469.4 to 475.0 / 454.5
     - 214.4 to 235.6
     - 280.2 to 321.3
     - 312.6 / 291.1 to 294.0 / 300.5
     - 150.2 to 161.4

The top's registers stand at a mean of 470.1 ps at SS and 294.3 ps at FF,
against the partitions' boundary registers at about 438 to 459 ps and 291
to 302 ps. The east edge is 16 ps early at SS, and the west edge 20 ps late
at FF.

Sign-off's timing of the route
------------------------------

``signoff run signoff/powassan_rl.toml -D final=6_final --only slack``::

  figures: period_ns=1.12 setup_slack_ns=0.003299 hold_slack_ns=-0.042708
  fail hold/func/SS: -0.02114 ns, u_partition2/event_class[1] to u_event_ring.hold_record[223]$_DFF_P_/D; 9 of 9567 endpoints miss
  fail hold/func/FF: -0.026182 ns, gen_counters[1]...events_lost[21]/QN to gen_counters[1]...snapshot_uncorrectable[4]/SI; 45 of 9567 endpoints miss
  fail hold/shift/FF: -0.033286 ns, u_event_ring.u_write_pointer_sync.async_in[0] to stage[0]; 55 of 9142 endpoints miss
  fail hold/capture/SS: -0.042708 ns, apb_pwdata[7] to profile_word[39]$_DFF_P_/D; 72 of 9477 endpoints miss
  fail hold/capture/FF: -0.033286 ns; 111 of 9477 endpoints miss

Setup passes in every mode and corner (+3.3 ps), where run t32 missed by
16.1 ps on the east edge's ``verdict_ready`` inputs.

Sign-off's clock check alone (``--only clocks``) on the same database
passes all 18 items:

.. list-table:: Sign-off's clock figures
   :header-rows: 1

   * - figure
     - release 1.1 (t30, final database)
     - run t33 (route, before the ECO)
   * - ``clock_arrival_clk_func_SS_ns``
     - 0.740
     - 0.439
   * - ``clock_arrival_clk_func_FF_ns``
     - 0.480
     - 0.276
   * - ``clock_latency_ns``
     - 0.812
     - 0.441
   * - ``port_skew_ns``
     - 0.0413
     - 0.0362
   * - ``clock_slew_ps`` (TT)
     - 42.0
     - 36.2
   * - ``clock_skew_ns``
     - 0.127
     - 0.307

The clock skew figure grew to 307 ps; which pins set it was not read (the
select registers stand on the trunk at about 205 ps, and the APB clock's
registers at about 210 ps, against about 470 ps for the rest).

Hold ECO
--------

The first pass (``make powassan_rl-eco``, 2,442 s at 8 threads, mostly
detailed routing) put 380 delay buffers at 219 pins and split four slow
data nets. Sign-off's timing of its result::

  figures: period_ns=1.12 setup_slack_ns=0.005229 hold_slack_ns=-0.015641
  fail hold/capture/SS: -0.015641 ns, apb_pwdata[14] to target_request[14]$_DFF_P_/D; 4 of 9477 endpoints miss
  fail hold/capture/FF: -0.008342 ns, apb_pwdata[14] to target_request[14]$_DFF_P_/D; 3 of 9477 endpoints miss

Every other mode and corner passes. ``flow/scripts/hold_buffers.py`` on that
database counts 3,364 hold buffers in 26,985 cells (release 1.1: 7,949 in
33,669):

.. list-table:: Hold buffers after the first hold ECO pass
   :header-rows: 1

   * - class
     - tree stage
     - hold ECO
     - all
     - release 1.1
   * - ports
     - 1,803
     - 140
     - 1,943
     - 2,122
   * - scan hops
     - 584.5
     - 115
     - 699.5
     - 2,035
   * - SRAM inputs
     - 458.5
     - 0
     - 458.5
     - 745
   * - gated branches
     - 1
     - 74
     - 75
     - 2,505
   * - crossings
     - 0
     - 51
     - 51
     - 170
   * - other
     - 137
     - 0
     - 137
     - 372
   * - all
     - 2,984
     - 380
     - 3,364
     - 7,949

The tree stage's buffers number 2,984 here against 2,988 in its own
database; which later stage took four out was not read.

The second pass (``flow/scripts/eco_hold.tcl`` with ``ECO_INPUT=6_eco
ECO_OUTPUT=6_eco2``, a 3 ps target, 10 ps at the partitions' pins and 8 ps
of setup, as ``make powassan_rl-eco2`` runs it, but started by hand at 12
threads, about 30 minutes) put 17 delay buffers at 15 pins, split one slow
data net and swapped 4 cells to SLVT on paths under 8 ps of setup.
Sign-off's timing of its result passes every mode and corner::

  PASS  slack        57 of 57 items passed, 118 s
  figures: period_ns=1.12 setup_slack_ns=0.007875 hold_slack_ns=0.003422

The top then holds 3,381 hold buffers in 27,003 cells (tree stage 2,984,
first pass 380, second pass 17). Setup at +7.9 ps is worse than release
1.1's +21.8 ps, which the job does not allow; hold at +3.4 ps is better
than its +1.5 ps. The project's clock slew check on that database, on
sign-off's SS extraction, still fails: 10 of 5,640 clock pins over 60 ps,
worst 74.0 ps at ``_34805_/CLK``.

The project's clock slew check (``checks/clock_slew.tcl``) on sign-off's SS
extraction of the route fails: 11 of 5,633 clock pins over 60 ps, worst
73.1 ps at ``_34805_/CLK``, then ``clkbalr1_8/A`` (72.6 ps), the clock
multiplexer's test input ``_34786_/B`` (72.1 ps) and ``clkrep_0/A`` (71.2
ps). The tree stage had sized the cells to 40 ps on the placement's
estimate and the routed balance changed their loads after that. The
global routing stage's own parasitics already read the same figures
(73.1 ps at ``_34805_/CLK`` and 72.0 ps at ``_34786_/B``, both on
``clkbranch_r1_35``, a BUFx12 with five loads). The tree stage now sizes
the cells again on its global routes before the routed balance (commit
29e36e6). A tree-stage trial of that change sized 59 cells up there and
read 34.9 and 34.0 ps at those two pins on its own global routes, with
``clkbranch_r1_35`` a BUFx16f, and 11.3 ps at ``clkrep_0/A`` (62.8 ps in
run t33); it has not been through a routed run.

Clock power on one estimate (``report_power`` at TT with the function
constraints and the route's extraction, 0.1 input activity): 2.31 mW for
the clock group, against 9.44 mW on release 1.1's final database. Sign-off's
own power report, for the attack workload, has not been run on this tree.
