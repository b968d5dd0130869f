Partition back end (runs p3 to p7)
==================================

Runs p3 to p5 take ``rl_partition`` from the stitched placement (run p2)
through the clock tree, routing, fill and GDS, and write the views that the
top reads. Setup and hold are repaired in one session at SS and FF with a
hold margin of 10 ps, and the clock tree is built to 60 ps of slew at SS
with its wires estimated on M5.

Clock tree
----------

The first tree (trial, not kept) left the SRAMs on the builder's macro tree
with the registers around 200 ps and put the SRAM clock pins on the nearest
register leaf. The leaf's wire to the banks then carried the SRAMs to 430 ps::

   Clock clk
    426.61 source latency u_lane0.u_bank1.u_ram/clk ^
   -199.36 target latency u_lane0.c_data[2]$_DFF_P_/CLK ^
    261.24 setup skew

and hold repair added 1,698 buffers, most of them on SRAM inputs. The flow
now takes the SRAM clock pins off the net while the tree is built, gives each
SRAM a buffer of its own beside its pin, and feeds that buffer from the tree
net whose arrival comes nearest the registers' mean. In run p3 the nine
SRAMs were clocked at 228 to 272 ps against a mean of 242 ps, and hold
repair added 901 buffers. The input and output ports got buffers at the same
stage (178 and 123), since sign-off wants a buffer at each port.

Routing
-------

Global routing had no overflow, with M3 the busiest layer at 27%::

   M2    274764    52455   19.09%   0 / 0 / 0
   M3    357955    95449   26.67%   0 / 0 / 0
   Total 1496874  196471   13.13%   0 / 0 / 0

The one setup miss after global routing was ``slot_sync`` to a clock gate's
enable (-7.2 ps). The port drove three loads straight from its pin, and its
input delay counts from the registers' mean arrival while the gate's clock
pin sits about 140 ps earlier. The port buffers of run p3 took it to +2.7 ps.
Detailed routing ended with no violation after 13 minutes on 4 threads.

Sign-off of run p4 failed one endpoint on hold at FF in every mode::

   fail hold/func/FF: -0.005862 ns, u_lane0.u_update.writeback_data[37]$_DFF_P_/QN
     to u_lane0.u_bank2.u_ram/wd_in[37]; 1 of 5626 endpoints miss

Routing had taken 16 ps of hold off that path after global routing's +10 ps.
Run p5 tried a stage after detailed routing that extracted the routed wires,
repaired hold at both corners (20 buffers, with the routed cells locked) and
routed again incrementally. The detailed router then stopped on 747 nets that
the repair had not touched, clock nets among them::

   Error: clknet_3_0__leaf_clk_regs 9 pin not visited #guides = 76
   Error: checkConnectivity break, net prof_wr_data[38]

The stage was dropped, and the hold miss stays open. The next round should
raise the hold margin at global routing to about 25 ps, which costs a new
route of the partition.

Sign-off of p4 also failed the static drop, 0.81% on VDD and 0.74% on VSS
against 0.5%. The whole excess sits at the profile SRAM's supply pin, and the
next worst point is 0.34%::

   fail drop/VDD: 0.80557 % (at most 0.5), 5.64 mV at u_profile.u_ram (70.972, 16.224)

That SRAM's M4 bars reach the grid only through the 0.12 um M5 straps at a
5.4 um pitch. A denser M5 strap over it is a change of the floorplan stage.

Sign-off of p4 passed 25 checks, drc and lvs among them, with no router
marker, 115.5 mm of signal wire and 172,316 vias. The clock reached the
registers at 223 ps at SS with 63 ps of skew, and its worst slew at TT was
30 ps. The project's own slew check at SS with the extracted wires failed 14
of 3,717 clock pins against the SDC's 60 ps, all on the SRAM branches::

   clock_slew: FAIL, 14 of 3717 clock pins over 60.0 ps, worst 89.3 ps at clkbuf_sram_1/A
     74.9  clkbuf_sram_3/Y (buffers and inverters)
     62.4  _24933_/CLK (clock gates)

The SRAM buffers are BUFx4 and take up to 110 um of wire at their inputs.
A larger buffer there and a clock-net repair after the SRAMs join the tree
should bring them under the limit, in the same new route as the hold margin.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
   * - p3
     - clock tree
     - +8.1
     - 0
     - +4.6
     - n/a
     - n/a
   * - p3
     - global route
     - +0.1
     - 0
     - +10.0
     - 0
     - n/a
   * - p4
     - final, extracted
     - +38.6
     - 0
     - -5.9
     - 0
     - 0
   * - p5
     - post-route hold
     - n/a
     - n/a
     - +10.0 before routing again
     - 0
     - 747 open nets

Run p6
------

Run p6 took the partition again from the stitched placement with the fixes
that p4 and p5 called for, and with the specification's SRAM power in
sign-off.

The SRAM clock pins now hang on the tree through a BUFx12 beside each pin,
fed over repeaters every 40 um from the tap whose arrival, with the buffers
and the wire, best matches the registers' mean. A first try that allowed only
taps within 40 um and no repeaters clocked two banks 80 ps late, and hold
repair at the tree stopped at its buffer limit (3,576 buffers). With the
repeaters the nine SRAMs came within 21 ps of the mean::

   [INFO FLW-0030] u_lane0.u_bank1.u_ram/clk by clkbuf_sram_1 on clknet_leaf_2_clk, 76.8 um away, 1 repeaters
   [INFO FLW-0032] u_lane0.u_bank1.u_ram/clk at 229.1 ps, registers' mean 247.6 ps

Hold was repaired with 10 ps of margin at the tree (1,723 buffers) and 25 ps
at global routing (890 more), which left +24.4 ps after global routing and
+8.2 ps at FF after detailed routing. Global routing ended with no overflow,
and detailed routing with no violation after 20 minutes on 4 threads.

Sign-off passed every check that had something to judge but ``record``,
whose figures were still those of p4, and a second run with ``--record``
ended ``SIGNOFF PASS rl_partition: 27 passed``::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: power_mw=15.046 setup_slack_ns=0.033618 hold_slack_ns=0.008195

The SRAMs now count with the specification's figures (12.5 mW for the nine),
so power fell from 25.2 to 15.0 mW and the drop from 0.81% to 0.41%, within
the partition's 0.5%. A sign-off run of p4's layout with the same figures had
already passed IR, so the denser M5 strap over the profile SRAM was not
needed.

The project's slew check, on the flow's extraction of p6, still finds two of
3,735 clock pins over 60 ps at SS::

   clock_slew: FAIL, 2 of 3735 clock pins over 60.0 ps, worst 60.5 ps at clkbuf_0_clk/A
     60.0  delaybuf_13_clk/A (buffers and inverters)

Both sit on the ``clk`` port net, which the SDC drives from a BUFx2 through
28 um of wire into the root buffer and the first of the builder's delay
buffers. At FF the worst pin is 41.9 ps. The fix is a single root load at the
port, in the next round of the partition.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - worst hold (ps)
     - cells
     - hold buffers
   * - p6
     - clock tree
     - -0.5
     - +4.6
     - 17,483
     - 1,723
   * - p6
     - global route
     - +13.8
     - +24.4
     - 20,317
     - 890
   * - p6
     - final, sign-off
     - +33.6
     - +8.2 (FF)
     - 20,317
     - n/a

Run p7 (not kept)
-----------------

Run p7 tried to clear p6's two slew misses on the ``clk`` port net with a
BUFx12 beside the pin as the port's only load. Timing held (setup +26.7 ps,
hold +14.6 ps in the flow's report), but the tree builder then placed the
roots of the gated subtrees farther from their ICGx1 gates, whose outputs
are weak::

   clock_slew: FAIL, 18 of 3735 clock pins over 60.0 ps, worst 75.3 ps at clkbuf_0__12608_/A
     75.2  _24943_/GCLK (clock gates)

The partition went back to p6's scripts and layout, which sign off, and the
two pins of p6 stay a listed miss. Both runs point at the same weakness: the
synthesized clock gates are ICGx1, and the slew at the gated subtrees' roots
depends on where the builder puts them. A stronger gate cell there is the fix
for the next round.

.. figure:: partition_final.png

   The partition after routing and fill (run p6): lane 0 (blue) and lane 1
   (red) between their bank SRAMs, the profile SRAM at the centre, other cells
   grey. Written by ``flow/scripts/picture_boxes.py`` and
   ``flow/scripts/picture.py`` from ``6_final.odb``.
