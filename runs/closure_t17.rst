Top clock tree balanced at its ends (runs t17 to t19)
=====================================================

Run t16 stopped at global routing: the tree builder had left group 4's
registers spread over about 250 ps at SS, hold repair put about 9,000
buffers into the top, and global routing overflowed at the west edge. This
record follows the round that rebuilt the top's clock network after the
builder, with the partition's views of run p11, and run t17 that carries it.
Every trial below started from run t17's placement (the same
``3_3_scan.odb``) and ran the tree stage to its end; figures are the flow's
timer at the platform's clock wire figures, slow corner (SS) unless marked.

The ends of the tree
--------------------

A clock end is a leaf buffer, at the mean arrival of its registers, or a
partition's ``clk`` pin, at its arrival plus the insertion delay of the
partition's timing view (240.9 ps at SS in p11's view).
``balance_clock_ends`` in ``flow/scripts/clock_network.tcl`` brings every
end below the ``clk`` port to one target, the 90th percentile of the ends'
arrivals: an end earlier than the target by more than 10 ps takes a chain of
BUFx4 delay buffers of about 20 ps each, put as high in the tree as the ends
below allow, so that a subtree that is early as a whole takes one chain at
its root. Two more rounds aim at the same target. It takes the place of the
step that restored the builder's own balance after the repeaters, which
kept the builder's spread.

The first version left the spread in place where the builder had hung a
dummy load (a BUFx4 driving nothing) on a leaf net: such a leaf did not
count as a leaf, and 202 dummy loads kept about 80 leaves out. A register of
such a leaf launched at 735.6 ps into one at 1,214.4 ps (-280.4 ps of hold
after repair). Dummy loads now count as no load. Legalisation then moved
clock buffers that had been placed on a partition or in an SRAM's column up
to 141.6 um, and took the ends from 1,164.1 to 1,275.3 ps back to 1,045.5 to
1,225.2 ps; the network is now legalised before each round is measured, and
every buffer and gate that drives a clock net is firm from then on.

Where the time went
-------------------

With every end at one arrival, 5% OCV on the clock paths that two registers
do not share still asked for hold delay in proportion to the tree's depth.
The target stood at 1,186.2 ps at SS, and three causes were found in the
paths:

- The builder balanced group 4's gate against the partitions' gates on one
  trunk, so the gate took the clock at 300 ps although it stands 34.6 um
  from the ``clk`` port's first buffer. It now takes it from that buffer
  (105.5 ps), the trunk branch that led to it and the builder's own delay
  buffers (115) go, and the balance delays the partitions' branches to group
  4's.
- The builder gives the clock gates of a net a tree of their own beside the
  registers' tree. A path from an ungated register into a gated one shares
  only the clock up to group 4's gate, however close the two registers
  stand. ``rehang_clock_gates`` moves each of group 4's 97 clock gates onto
  the register tree, at the net whose arrival, with a buffer and the wire to
  it, comes nearest the registers' median arrival less the gate's own delay
  to its registers; the gates' own tree (37 buffers left) goes.
- Ports count from the register nearest the mean clock arrival, with OCV on
  its whole clock path, since a port's reference shares none of its path
  with the capturing register. With the target at 1,186 ps the
  ``verdict_ready`` inputs needed about 120 ps of hold delay at FF.

The egress registers at the east edge came last, 70 ps after the target
behind a detour of the builder's tree (up a channel between two partitions
and back, and a zig-zag across the spine). ``advance_late_subtrees`` moves a
subtree whose every end is later than the target onto an earlier net of its
own path within 50 um, and the balance rounds bring it back to the target.

.. list-table:: Tree stage trials on run t17's placement
   :header-rows: 1

   * - trial
     - ends at SS (ps)
     - ends at FF (ps)
     - target (ps)
     - delay buffers
     - hold buffers after the tree
     - setup after the tree (ps)
   * - builder's ends balanced, dummy loads ignored, firm
     - 1,174.8 to 1,231.4
     - 790.6 to 851.7
     - 1,186.2
     - 488
     - 7,354
     - -78.3
   * - and clock gates on the register tree
     - 1,070.7 to 1,173.8
     - not read
     - 1,088.0
     - 938
     - 6,517
     - -45.3
   * - and group 4's gate from the root, builder's delay buffers out
     - 890.1 to 981.5
     - 581.0 to 700.6
     - 905.2
     - 938
     - 6,033
     - -18.7
   * - as above, balanced at FF instead of SS
     - 878.6 to 981.2
     - 600.5 to 700.3
     - (FF)
     - 1,018
     - 6,970
     - +1.1
   * - as above (SS), the tree straightened: buffers at the centre of their
       loads, chains in one place merged
     - 973.8 to 1,109.8
     - not read
     - 984.0
     - 786
     - not run
     - not run
   * - kept: late subtrees onto earlier nets
     - 892.0 to 937.7
     - 573.4 to 662.1
     - 905.2
     - 953
     - 5,678
     - -31.2

Hold buffers are counted in the database by ``flow/scripts/hold_buffers.py``
(the repair's own count, RSZ-0032, reported 17 where the database held
7,354). Freeing the HB1xp67 delay cells for the tree stage's hold repair
(a trial on the first row's database, with its hold buffers removed first)
gave 6,545 cells for 7,354: 11% fewer, not kept. The first row's tree also
went to global routing: 41 extra rounds to remove overflow had not ended
after 18 minutes, and the run was stopped.

The hold buffers of the kept tree, by ``flow/scripts/hold_buffers.py``'s
classes::

   class             buffers   share  paths
   scan hops          1440.8   25.4%    705   different roots 595, from scan ports 511, same root 334
   SRAM inputs         628.0   11.1%    274
   gated branches     1577.3   27.8%   1439   different roots 1577
   ports              1827.0   32.2%   1006   from input ports 1817, to block inputs 10
   other               204.8    3.6%    228

Run t16's tree stage held 6,005 by the same count, with its ends 250 ps
apart; the count has not fallen in proportion to the spread, since the rest
is OCV on clock paths of 570 to 660 ps at FF that two registers do not
share. The ports' class is that effect alone: each input counts from one
reference register, whose whole clock path takes OCV.

The clock mux
-------------

The APB side's clock mux takes group 4's clock in test mode. Left on the
net, the builder had made its input a sink of an early leaf, 200 ps at FF
ahead of the core's registers (run t16). Its input now leaves the net while
the tree is built and goes back on at the arrival that brings the APB
registers level with the target: the registers' median arrival on ``pclk``
stands 139.2 ps behind the mux's output, and the tap is the net of group 4's
ungated tree whose arrival, with the wire to the mux, comes nearest 741.0 ps
(750.5 ps estimated for the tap taken).
With ``test_mode`` free, its input's data arrival runs through the mux into
the APB registers' clock pins (about 2 ns), so the measure holds it at 0.

Global routing of run t17
-------------------------

Run t17 took the kept tree (p11's views) through global routing in 23
minutes: 11 extra rounds to remove overflow and none left, setup repaired
to +0.3 ps before hold repair, and the incremental route after hold repair
ended, where run t16's had not in 45 minutes. Its report::

   wns           -22.1 ps     desc_valid[4] to the ingress credits, after the incremental route
   worst hold    -70.5 ps     verdict_ready into the egress FIFOs (90 endpoints short of the 12 ps margin)
   cells         31,959       7,918 of them hold buffers

The hold buffers by class after global routing::

   class             buffers   share  paths
   scan hops          2100.2   26.5%    922   different roots 840, same root 630, from scan ports 629
   SRAM inputs         660.5    8.3%    274
   gated branches     2779.3   35.1%   2088   different roots 2779
   ports              2035.2   25.7%   1118   from input ports 2023
   other               342.8    4.3%    290

Global routing adds 2,240 hold buffers to the tree stage's 5,678 (the
repair's own count says 88), at a margin of 12 ps against the tree stage's
5 ps and with the routes' parasitics. Run t13 had 4,978 after global
routing with a tree about 700 ps deep; run t16 about 9,000. The block holds
31,959 + 4 x 17,424 = 101,655 cells against about 101,000.

Detailed routing and the first hold ECO
---------------------------------------

Detailed routing of run t17 ended with no violation in 16 minutes. The
flow's final report, with its own extraction, read setup -53.4 ps on the
core reset's synchroniser into the ``send_*`` registers' synchronous resets
and hold -60.3 ps. Sign-off's timing of the routed top (``make
powassan_rl-route-timing``, the database named by ``-D final=6_final``)::

   setup/func/SS     -53.4 ps   u_core_reset_sync.stage[1] to send_class[39], 105 of 9,571 endpoints
   hold/func/FF      -62.0 ps   verdict_ready[2] into the egress FIFO, 96 endpoints
   hold/shift/SS     -78.2 ps   u_write_pointer_sync.async_in to .stage, 27 endpoints
   hold/capture/SS  -141.9 ps   apb_paddr[10] to target_request[25], 114 endpoints

The reset path runs through buffers of 134 and 118 loads (150 to 180 ps a
stage at SS). In capture the APB registers take group 4's clock through the
mux's AND and AO21 gates and a clock gate, all RVT, and stand about 96 ps
after the core's reference register at SS and about 20 ps at FF.

The hold ECO put 1,417 delay buffers in front of 330 endpoints (88 short of
setup room), but sign-off found all 1,417 new nets without wires
(``parasitics``, ``routing`` and ``lvs`` opens). ``flow/scripts/eco_hold.tcl``
started the global router's incremental mode after the edits, so the new
nets got no guides and the detailed router, which reported no violation,
did not route them. The incremental mode now starts before the edits, and
the stage fails if any net with two pins or more is left without wires. That
check, run on the first ECO's database, lists the 1,417 nets; on the routed
database before the ECO, none.

Sign-off of run t17
-------------------

With the ECO routed again (1,417 buffers in front of 330 endpoints, 88 of
them short of setup room; no net without wires, no routing violation),
``signoff run signoff/powassan_rl.toml`` judged ``6_eco``:
``SIGNOFF FAIL``, 23 checks passed. What passed that t13 had missed or had
not judged: hold in shift (+6.0 ps at FF) and capture at SS, parasitics,
routing and LVS with the ECO's nets, DRC (no marker beyond the stock
block's), the sdc, constrained and exceptions checks under the head's
test-mode constraints, and the top's shift slot (``powassan_rl_shift``,
1.55% and 1.63% of 1.9% on VDD and VSS). What missed::

   slack       setup/func/SS    -53.5 ps  desc_valid[4] to the ingress credits; 124 of 9,571 endpoints,
                                          with the core reset's fanout into the send_* registers
               hold/func/FF     -51.5 ps  verdict_ready[7] into the egress FIFO, 85 endpoints (setup-bound)
               hold/capture/FF  -50.3 ps  the same paths
   electrical  slew             397.1 ps  at _23754_/A at SS, 1 pin (t13: 29 pins)
   clocks      port skew        125.5 ps  at SS (87.3 at TT, 66.0 at FF) against 56 ps: 9 of 538 port
                                          registers, the ingress credits of lane 1 at the west edge,
                                          at 718.4 ps against the mean of 843.9 ps
               clock slew       109.4 ps  at TT on u_event_ring.hold_record[214], 22 of 4,355 pins
   ir          drop/VDD         1.921 %   against 1.9%, at clkrep_360_26 beside the event SRAMs
                                          (76.27 mW, 8.84 mW of it in the clock network)
   crossings   capture          3,767 crossings from rst_n, presetn and scan_in had no entry
   levels      rl_partition     its GDS had been streamed again after its own run

The crossings in capture come from the capture constraints, which since
the test-mode round time no path from ``scan_in`` and the resets, so that
sign-off takes them for asynchronous inputs; run t13's full sign-off had
judged the older constraints. They now have an entry of scheme ``other``
for capture, with the tester rule as its reason (``signoff/powassan_rl.common.toml``),
and ``--only crossings`` on the same database passes (12 of 12). The
partition's GDS is judged by its own run again before the top's.

Sign-off's mean clock arrival at SS is 843.9 ps, against the tree stage's
target of 905.2 ps, and the ingress registers at the west edge stand 125 ps
before it. A comparison on ``6_eco.odb`` of each of 415 leaves' arrival at
SS, with the flow's placement estimate against sign-off's own ``SS.spef``
read into the same session, gave::

   clock wire figures        estimate - extraction (ps)
   platform (51 ohm/um)      mean +10.0, sd 23.7, -48.2 to +73.7
   0.80 times its R          mean -13.8, sd 24.2
   0.56 times its R          mean -42.3, sd 27.2

The platform's figures carry no bias overall, and no single wire figure
narrows the scatter. The scatter has a pattern: the leaves at the east and
west edges, whose clock comes over about 300 um of repeated wire, are
estimated 50 to 74 ps later than extracted (``clkbuf_leaf_47`` at x = 589
um: 73.7 ps; ``clkbuf_leaf_0`` at x = 5 um: 63.4 ps), and repeater chains at
the spine's centre 43 to 48 ps earlier. The balance at the tree stage
therefore leaves about 100 ps between the edges and the centre at sign-off,
which is the port skew. Run t19 balances again on the extracted routes.

Run t18
-------

Run t18 took t17's scripts with three changes: a maximum fanout of 32 for
the flow's repair (the reset's buffers of 134 and 118 loads), every clock
gate and the clock mux's two gates in SLVT like the tree's buffers (105
cells), and the mux's test input 40 ps ahead of the target. Its tree stage
gave ends within 869.7 to 929.0 ps at SS at a target of 880.7 ps, setup
-15.0 ps and 6,047 hold buffers, but its first global route overflowed (781
gcells over after 67 extra rounds, GRT-0116) with 582,592 um of wire against
t17's 480,470 um from placements of the same length (316,721 against
315,339 um). The cause was not found in this round, and t18's changes are
not kept.

Run t19: the clock ECO
----------------------

Run t19 is t17's routed database with a clock ECO ahead of the hold ECO
(``flow/scripts/eco_clock.tcl``, stage ``powassan_rl-clock-eco``). It reads
sign-off's own parasitics of the routed database (``SS.spef`` and
``FF.spef`` of ``make powassan_rl-route-timing``) and runs the tree stage's
``balance_clock_ends`` on them; only the new buffers are placed, and the nets
they change are routed again (no violation, no net without wires). Sign-off
of that database (``-D final=6_clk``) feeds the hold ECO.

The first version balanced 407 ends (832.7 to 954.7 ps at SS, median 895.3)
to their 90th percentile, 929.3 ps, with 255 BUFx4. Sign-off after the hold
ECO (1,960 buffers) still found the ingress credits of lane 1 102.5 ps before
the mean at SS. Their leaf buffer also drives a repeater, so it was no leaf
and its registers were never a clock end, neither at the tree stage nor in
the ECO; the event ring registers with the 109 ps clock slew hang on such a
net too. The kept version first moves the registers of every clock net below
``clk`` that also drives buffers or gates onto a leaf buffer of their own at
their centre (91 nets), so that 498 ends count, the earliest at 675.6 ps;
386 BUFx4 bring them to 932.8 ps, and the hold ECO adds 2,049 buffers in
front of 580 endpoints (93 short of setup room).

``signoff run signoff/powassan_rl.toml`` on t19's ``6_eco``: ``SIGNOFF
OPEN``, 25 checks passed, with DRC, LVS, routing, parasitics, crossings
(the capture entry), levels (the partition's run judged its GDS again),
equivalence, the function checks and the test modes' hold among them; open,
all listed in ``signoff/pending``:

.. list-table:: Run t17 and run t19 at sign-off
   :header-rows: 1

   * - item
     - t17 (hold ECO)
     - first clock ECO, hold ECO
     - t19 (mixed nets split, clock ECO, hold ECO)
   * - setup at SS
     - -53.5 ps, 124 endpoints, 2.23 ns in all
     - -46.0 ps, 72 endpoints, 1.01 ns
     - -55.5 ps, 73 endpoints, 1.04 ns (56 of them ``verdict_ready`` into the
       egress FIFOs' pointers)
   * - hold, func FF
     - -51.5 ps, 85 endpoints
     - -38.2 ps, 85 endpoints
     - -34.7 ps, 86 endpoints (``verdict_ready`` into the egress FIFOs)
   * - hold, shift and capture at SS
     - +6.0 ps (shift FF), +8.3 ps
     - passes
     - +22.5 ps, +12.4 ps (shift FF +1.3 ps; capture FF -32.8 ps on the
       egress FIFO inputs)
   * - port skew, func SS / TT / FF (at most 56 ps)
     - 125.5 / 87.3 / 66.0 ps
     - 102.5 / 67.0 ps / passes
     - passes at every corner (capture 83.3 ps of 100)
   * - clock slew (at most 60 ps)
     - 109.4 ps at TT, 22 pins
     - 109.2 ps at TT, 22 pins
     - 64.2 ps at TT, 1 pin (``u_event_ring.hold_record[212]``)
   * - data slew at SS (at most 320 ps)
     - 397.1 ps, 1 pin
     - 389.6 ps, 1 pin
     - 386.5 ps, 1 pin (``_23754_/A``)
   * - IR drop, function, VDD / VSS (at most 1.9%)
     - 1.921 / 1.806%
     - 2.010 / 1.908%
     - 2.025 / 1.922%
   * - power, of it the clock
     - 76.27, 8.84 mW
     - 76.75, 9.31 mW
     - 77.04, 9.59 mW
   * - cells
     - 33,376
     - 34,174
     - 34,485 (7,918 hold buffers from the flow, 2,049 from the hold ECO,
       386 clock ECO buffers and 91 leaf buffers)

Run t19 closes the port skew and all but one pin of the clock slew. Of its
73 setup misses at SS, 56 are the ``verdict_ready`` inputs into the egress
FIFOs' pointers (-55.5 ps), the inputs whose hold misses at FF on 86
endpoints: one reference register counts for each port, and 5% OCV falls on
its whole clock path and the capturing register's. Nine are the event
ring's ``rr`` into clock gate enables (-49.3 ps): the gates now hang on the
register tree ahead of their registers by their own delay, which leaves
their enables less time. Six are the core reset's synchroniser (-9.8 ps,
-53.5 ps in t17), and one each ``hold_valid`` and ``desc_valid``. The IR
drop rose with the ECOs' buffers, on both rails now, at clock repeaters
beside the event SRAMs. The shift slots pass on t19's database
(``powassan_rl_shift`` 1.62% and 1.63% on VDD and VSS at 27.57 mW,
``powassan_rl_shift_partition`` 0.54% and 0.50% at 42.21 mW).

The project's own checks on t19, on sign-off's extraction of both levels
(``make clock-slew flat-timing CHECK_DB=final`` with the parasitics that
``make signoff`` links)::

   clock_slew: powassan_rl func SS: FAIL, 203 of 10374 clock pins over 60.0 ps, worst 174.1 ps at clkbuf_0__19193_/A
   clock_slew: powassan_rl func FF: FAIL, 48 of 10374 clock pins over 60.0 ps, worst 77.0 ps at clkbuf_0__19193_/A
   flat_timing: func     slow  all paths      -160.0    2.2
   flat_timing: func     fast  all paths       145.9  -32.6
   flat_timing: func     fast  u_partition2 and top   356.5   -0.7
   flat_timing: shift    fast  all paths       860.8    1.3

The clock slew misses are the outputs of group 4's ICGx1 clock gates (64)
and the inputs of their subtrees' root buffers (136): the ECO of run t19
moved the gates onto the register tree and left their own subtrees where
the builder put them, so each gate drives a long wire to its subtree's
root. The partition mended the same weakness with ICGx2 gates (run p6's
record). The flat setup miss is ``group_select[4]`` into group gate 4's
enable, now that gate 4 takes the clock 560 ps before the partitions'
gates whose trunk clocks the select registers; the flow constraints read
for function mode keep that path, function mode's case analysis turns it
off, and shift times it at +641.5 ps. The group clocks meet in the flat
timing at SS within 921.8 to 936.4 ps (means) and at FF within 593.6 to
605.4 ps.

.. figure:: top_t19.png

   The top of run t19 after the clock and hold ECOs: the four partitions
   (grey) above the spine, the event SRAMs' columns at its centre kept free
   of cells, the event ring (purple) and lane counters (olive) round them,
   the descriptor registers at the west edge (orange) and the egress
   registers at the east edge (cyan). Written by
   ``flow/scripts/picture_boxes.py`` and ``flow/scripts/picture.py`` from
   ``6_eco.odb``.
