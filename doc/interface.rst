Powassan-RL interface
=====================

Ports
-----

The front end hands descriptors to the block on the west edge and takes
verdicts on the east edge. Both links are valid/ready handshakes on the core
clock, one per lane, and the eight lanes are independent. Software reaches the
block over APB on the north edge, on a clock of its own. The test ports are on
the south edge. In each bus, lane ``l`` uses bit ``l`` or the ``l``-th field
counted from bit 0.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 9 17 44

   * - port
     - dir
     - width
     - clock
     - lane ``l``
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, test clock in test mode
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``desc_valid``
     - in
     - 8
     - ``clk``
     - bit ``l``
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 8
     - ``clk``
     - bit ``l``
     - the lane takes a descriptor, from a register
   * - ``desc_hash``
     - in
     - 80
     - ``clk``
     - ``10l+9:10l``
     - bucket index
   * - ``desc_length``
     - in
     - 112
     - ``clk``
     - ``14l+13:14l``
     - packet length in bytes (0 to 16,383)
   * - ``desc_class``
     - in
     - 40
     - ``clk``
     - ``5l+4:5l``
     - class (0 to 31)
   * - ``desc_arrival``
     - in
     - 128
     - ``clk``
     - ``16l+15:16l``
     - arrival stamp in ticks
   * - ``desc_time_now``
     - out
     - 16
     - ``clk``
     -
     - time base in ticks, from a register
   * - ``verdict_valid``
     - out
     - 8
     - ``clk``
     - bit ``l``
     - a verdict is offered, from a register
   * - ``verdict_pass``
     - out
     - 8
     - ``clk``
     - bit ``l``
     - 1 pass, 0 drop, from a register
   * - ``verdict_ready``
     - in
     - 8
     - ``clk``
     - bit ``l``
     - the front end takes the verdict, drives only enables
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     -
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     -
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     -
     - read data, from a register
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     -
     - transfer done, from a register
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     -
     - error response, from a register
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     -
     - interrupt, from a register
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     -
     - 1 in shift
   * - ``scan_in``
     - in
     - 88
     - ``test_clk``
     - group ``k`` (partition ``k``) in ``16k+15:16k``, top in 87:64
     - scan chain inputs
   * - ``scan_out``
     - out
     - 88
     - ``test_clk``
     - as ``scan_in``
     - scan chain outputs, tied low in RTL and stitched in layout, gated by
       ``scan_en`` so constant in func

No port accepts a transfer while the logic behind it is in reset.

Descriptors
-----------

A lane takes a descriptor in a cycle in which ``desc_valid[l]`` and
``desc_ready[l]`` are both 1. Only that cycle counts. ``desc_ready`` comes from
a register and does not depend on ``desc_valid`` in the same cycle. The front
end may offer and withdraw descriptors freely. ``desc_ready[l]`` is 1 when the
core is out of reset, all partitions have finished initialization, the lane
holds a credit, and its ingress register is empty or is being sent to the lane
in that cycle. Each lane has 9 credits. One is taken by each descriptor and
given back when its verdict leaves the east port, and ``desc_ready[l]`` can
show it from the third cycle after the cycle in which the verdict is taken. A
lane thus holds at most
nine descriptors whose verdicts have not left.

The front end stamps ``desc_arrival`` from ``desc_time_now`` and must hand the
descriptor over no more than 8,192 ticks after that stamp. In the handshake
cycle ``(desc_time_now - desc_arrival) mod 2^16`` must be at most 8,192. Within
that bound the result does not depend on when the refresh sweep visits the
bucket. The bucket index is ``desc_hash[9:0]`` of the lane, and buckets of
different lanes are distinct. A length of 0 always passes, and a length above
the class burst is always dropped.

With ``desc_valid`` and ``verdict_ready`` held high a lane takes one descriptor
in each frame of three cycles. ``desc_ready`` is then high only in the cycle in
which the ingress register is sent to the lane.

.. list-table:: A lane at full rate (A, B and C are descriptors)
   :header-rows: 1

   * - cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``desc_valid[l]``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``desc_ready[l]``
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
   * - transfer
     - A
     -
     -
     - B
     -
     -
     - C
   * - ingress register
     -
     - A
     - A
     - A, sent
     - B
     - B
     - B, sent

Without contention the verdict is offered 9 to 11 cycles after the handshake
cycle, depending on where the slot of the lane falls. At full rate it is always
11. The limit is 12. For the descriptors above, ``verdict_valid[l]`` is high
for A in cycle 11, for B in cycle 14 and for C in cycle 17.

.. list-table:: Latency of a single descriptor on an idle lane
   :header-rows: 1

   * - cycle in which the ingress register is sent
     - ``verdict_valid[l]`` high from cycle
   * - 1
     - 9
   * - 2
     - 10
   * - 3
     - 11

Verdicts
--------

The front end takes a verdict in a cycle in which ``verdict_valid[l]`` and
``verdict_ready[l]`` are both 1. ``verdict_valid`` and ``verdict_pass`` stay
unchanged until then, and ``verdict_pass[l]`` is 0 in every cycle in which
``verdict_valid[l]`` is 0. The verdicts of a lane leave in the order of its
descriptors, and lanes do not wait for each other. ``verdict_ready`` can be low
for any number of cycles. The lane keeps up to nine verdicts (an 8-entry FIFO
and the output register) and drops none. When its nine credits are used,
``desc_ready[l]`` stays low. Once ``verdict_ready`` returns, the stored
verdicts leave one per cycle.

Below, the verdicts V1 to V3 would be offered in cycles 11, 14 and 17 without
backpressure.

.. list-table:: Verdicts held by backpressure
   :header-rows: 1

   * - cycle
     - 10
     - 11
     - 12 to 15
     - 16
     - 17
     - 18
   * - ``verdict_ready[l]``
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
   * - ``verdict_valid[l]``
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``verdict_pass[l]``
     -
     - V1
     - V1
     - V1
     - V2
     - V3
   * - transfer
     -
     -
     -
     - V1
     - V2
     - V3

Port timing
-----------

Budgets count from the mean clock arrival at the port registers. Each port is
driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. Setup uncertainty is 34
ps on the core and test clocks and 0.3 ns on ``pclk``, and hold uncertainty is
10 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - external delay, in and out
     - left inside the block
   * - ``desc_*``
     - func
     - 504 ps
     - 1,120 - 504 - 34 = 582 ps
   * - ``verdict_*``
     - func
     - 728 ps
     - 1,120 - 728 - 34 = 358 ps
   * - ``apb_*``
     - func
     - 4.0 ns (40% of ``pclk``)
     - 10 - 4.0 - 0.3 = 5.7 ns
   * - all ports
     - shift and capture
     - 40% of the clock period
     - the rest of the period less uncertainty

APB
---

Protocol
~~~~~~~~

The APB port is APB3 with wait states. A transfer starts with a setup cycle
(``apb_psel`` 1, ``apb_penable`` 0) followed by access cycles (``apb_penable``
1) until ``apb_pready`` is 1. ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` come from registers. ``apb_pready`` and ``apb_pslverr`` are 0
outside the last access cycle, and ``apb_prdata`` is read only in that cycle.
Read data are 0 for writes and for error responses.

Registers in the APB domain answer in the first access cycle. Registers in the
core domain go through a request and acknowledge handshake with two
synchronizer stages each way, and they answer after it, normally with three or
four wait states. The testbench does not rely on the exact count.

.. list-table:: Read of an APB-domain register
   :header-rows: 1

   * - cycle
     - 1
     - 2
   * - ``apb_psel``
     - 1
     - 1
   * - ``apb_penable``
     - 0
     - 1
   * - ``apb_pready``
     - 0
     - 1
   * - ``apb_prdata``
     -
     - data

.. list-table:: Access to a core-domain register with three wait states
   :header-rows: 1

   * - cycle
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``apb_psel``
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``apb_penable``
     - 0
     - 1
     - 1
     - 1
     - 1
   * - ``apb_pready``
     - 0
     - 0
     - 0
     - 0
     - 1
   * - ``apb_prdata``
     -
     -
     -
     -
     - data

.. list-table:: Responses
   :header-rows: 1
   :widths: 55 45

   * - access
     - response
   * - APB-domain register
     - first access cycle, ``apb_pslverr`` 0
   * - core-domain register, core ready
     - after the handshake, ``apb_pslverr`` 0
   * - core-domain register while the core is in reset or initializing
       (``core_ready`` 0 as seen on ``pclk``)
     - first access cycle, ``apb_pslverr`` 1, read data 0, no effect
   * - core-domain register when the core resets during the access
     - ``apb_pslverr`` 1, read data 0, no lasting effect
   * - unmapped address (0x01C, and 0x058 to 0xFFC)
     - first access cycle, ``apb_pslverr`` 1, no effect
   * - write to a read-only register
     - first access cycle, ``apb_pslverr`` 1, no effect
   * - read of a write-only register (``PROF_WRITE``, ``SNAP_CTRL``)
     - first access cycle, ``apb_pslverr`` 1, read data 0
   * - ``EVT_DATA_LO`` or ``EVT_DATA_HI`` on an empty ring
     - first access cycle, ``apb_pslverr`` 1, read data 0, nothing removed

Registers
~~~~~~~~~

Bits not listed read as 0, and writes to them are ignored. The reset column
gives the value and the reset that sets it.

.. list-table::
   :header-rows: 1
   :widths: 7 17 11 16 37 12

   * - offset
     - name
     - access
     - reset
     - fields
     - domain
   * - 0x000
     - ``ID``
     - RO
     - 0x524C_0001
     - [31:0] identifier
     - APB
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_00FF, core
     - [7:0] ``event_enable``, lane ``l`` in bit ``l``
     - core
   * - 0x008
     - ``TICK``
     - RW
     - 0, core
     - [15:0] ``divider``, with ``now`` advancing once per ``divider + 1`` core
       cycles
     - core
   * - 0x00C
     - ``STATUS``
     - RO, bit 1 W1C
     - 0x0000_0002 after a core reset, 0x0000_0003 when initialized
     - [0] ``core_ready``, [1] ``defaults_restored``, [2] ``ring_nonempty``
     - read APB, write core
   * - 0x010
     - ``PROF_DATA0``
     - RW
     - none
     - [31:0] profile word bits 31:0
     - APB
   * - 0x014
     - ``PROF_DATA1``
     - RW
     - none
     - [13:0] profile word bits 45:32
     - APB
   * - 0x018
     - ``PROF_WRITE``
     - WO
     -
     - [4:0] class, whose entry in all four profile tables becomes
       ``{PROF_DATA1[13:0], PROF_DATA0}``
     - core
   * - 0x020
     - ``SNAP_CTRL``
     - WO
     -
     - [2:0] lane, whose counters are copied to the snapshot in one cycle
     - core
   * - 0x024
     - ``SNAP_PKT_PASS``
     - RO
     - 0, core
     - [31:0] ``pkt_pass``
     - core
   * - 0x028
     - ``SNAP_PKT_DROP``
     - RO
     - 0, core
     - [31:0] ``pkt_drop``
     - core
   * - 0x02C
     - ``SNAP_BYTES_PASS_LO``
     - RO
     - 0, core
     - [31:0] ``bytes_pass`` bits 31:0
     - core
   * - 0x030
     - ``SNAP_BYTES_PASS_HI``
     - RO
     - 0, core
     - [15:0] ``bytes_pass`` bits 47:32
     - core
   * - 0x034
     - ``SNAP_BYTES_DROP_LO``
     - RO
     - 0, core
     - [31:0] ``bytes_drop`` bits 31:0
     - core
   * - 0x038
     - ``SNAP_BYTES_DROP_HI``
     - RO
     - 0, core
     - [15:0] ``bytes_drop`` bits 47:32
     - core
   * - 0x03C
     - ``SNAP_ERRORS``
     - RO
     - 0, core
     - [15:0] ``corrected``, [31:16] ``uncorrectable``
     - core
   * - 0x040
     - ``SNAP_LOST``
     - RO
     - 0, core
     - [15:0] ``events_lost``
     - core
   * - 0x044
     - ``EVT_COUNT``
     - RO
     - 0, either reset
     - [8:0] entries visible to software (0 to 256)
     - APB
   * - 0x048
     - ``EVT_DATA_LO``
     - RO
     -
     - [31:0] bits 31:0 of the oldest entry
     - APB
   * - 0x04C
     - ``EVT_DATA_HI``
     - RO, pops
     -
     - [31:0] bits 63:32 of the oldest entry, which is then removed
     - APB
   * - 0x050
     - ``IRQ_ENABLE``
     - RW
     - 0, APB
     - [0] ring not empty, [1] ring half full, [2] defaults restored
     - APB
   * - 0x054
     - ``IRQ_STATUS``
     - RO
     - live
     - same bits as ``IRQ_ENABLE``, before the enable
     - APB

``STATUS`` is read in the APB domain from synchronized copies. ``core_ready``
is 1 once the core is out of reset and initialized. ``defaults_restored`` is
set by each core reset and cleared by writing 1 to bit 1. A write of ``STATUS``
needs the core and is answered like any core-domain access. ``ring_nonempty``
is 1 when ``EVT_COUNT`` is not 0.

Software writes a profile by writing ``PROF_DATA0`` and ``PROF_DATA1`` and then
``PROF_WRITE`` with the class. For the default profile the data registers hold
0x0060_0FFF and 0x0000_1101. The data registers keep their contents across a
core reset, but the profile tables return to the default profile.

Counters are read by writing the lane number to ``SNAP_CTRL`` and then reading
the ``SNAP_*`` registers, which hold one consistent copy of the counters of
that lane, taken in one cycle. The snapshot is cleared by a core reset.

Events are read oldest first. ``EVT_DATA_LO`` returns bits 31:0 of the oldest
entry and can be read any number of times. ``EVT_DATA_HI`` returns bits 63:32
and removes the entry. For example, a cut to rate 2,048 on bucket 0x155 of lane
3 in class 7 at time 0x1234 reads 0xEAAB_1234 and then 0x0000_2000. The ring
holds 256 entries. An event becomes visible in ``EVT_COUNT`` at most five
``pclk`` cycles after the merge drains it.

``IRQ_STATUS`` bit 0 is 1 when ``EVT_COUNT`` is not 0, bit 1 when ``EVT_COUNT``
is 128 or more, and bit 2 follows ``defaults_restored``. ``apb_irq`` is the OR
of ``IRQ_STATUS & IRQ_ENABLE``, from a register, and it follows the status one
``pclk`` cycle later.

Resets at the ports
-------------------

Each reset must be asserted for at least 40 ns (36 core cycles). Both resets
assert asynchronously and are released through two-flop synchronizers. The
logic behind the ports leaves reset two clock edges after the reset pin rises.
In test mode the synchronizers are bypassed.

A core reset takes effect at the ports within four core cycles of ``rst_n``
falling. From then on ``desc_ready`` and ``verdict_valid`` are 0, and they stay
0 until the core is out of reset and initialized, at most 260 cycles after the
core logic leaves reset. Each descriptor whose verdict has not left the east
port when the reset takes effect is discarded without a verdict, and the lanes
start again with all nine credits. ``desc_time_now`` is 0 while the reset is
in effect and restarts from 0. On the APB
side, ``core_ready`` reads 0, ``defaults_restored`` reads 1 and the ring is
empty. APB-domain registers keep working, and core-domain accesses complete
with ``apb_pslverr`` until ``core_ready`` is 1 again.

An APB reset holds ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and
``apb_irq`` at 0 from the first ``pclk`` edge after ``presetn`` falls until the
APB logic leaves reset, and no transfer completes in that time. A transfer that
starts before then waits and completes afterwards. The descriptor and verdict
ports are not affected, and a core-domain access right after an APB reset
completes normally when the core is ready. After an APB reset ``IRQ_ENABLE`` is
0 and the ring is empty.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - packets of one bucket in consecutive slots of a lane
     - Each packet sees the state left by the one before (the newest state
       wins). The result is as if the packets were handled one at a time in
       order.
   * - the refresh sweep and a packet on one bucket
     - The sweep write is dropped. The result of the packet is the same as if
       the sweep had not run.
   * - a profile write and packets of that class
     - Packets accepted before the ``PROF_WRITE`` access completes may see the
       old or the new entry, and lanes may differ. The order is free. Packets
       accepted after it completes see the new entry.
   * - an APB access while the core is in reset or initializing
     - ``apb_pslverr`` 1, no effect.
   * - a full ring and new events
     - The holding register keeps its event. Further events of that lane are
       lost and counted in ``events_lost``.
   * - events of several lanes in one cycle
     - They enter their holding registers together and are drained two per
       cycle, searching from lane ``rr`` upward. They appear in the ring in
       drain order, and their time stamps need not increase.
   * - a counter snapshot and a core reset
     - An access during which the core resets completes with ``apb_pslverr``.
       The core reset clears the snapshot, and later reads return 0 until
       ``SNAP_CTRL`` is written again.
   * - ``EVT_DATA_LO`` or ``EVT_DATA_HI`` on an empty ring
     - Read data 0 with ``apb_pslverr`` 1, nothing removed.
   * - an APB reset during a core-domain access
     - The interrupted transfer is not answered, and the master starts it again
       after the reset. The core carries out the request completely or not at
       all, without torn data, and no request follows.
   * - a core reset and the event ring
     - The ring is emptied on both sides. An APB access in the first 40 ns of
       the reset sees the ring either as it was or empty.
   * - a write of ``CTRL`` or ``TICK`` and traffic
     - The new value applies from the cycle in which the write reaches the
       core. Events and ticks around that cycle may follow the old or the new
       value.
   * - a pop and a new event
     - A pop removes the oldest visible entry. A new entry becomes visible
       after its write pointer has crossed to ``pclk``.
   * - ``verdict_ready`` held low
     - After nine descriptors without a verdict taken, ``desc_ready`` stays 0.
       No verdict is dropped.

Partition ports
---------------

The partition ``rl_partition`` is hardened once and placed four times. Its
ports are listed here for integration. All inputs and outputs are registered
inside the partition, except ``clk``, ``rst_n`` and the scan ports. Lane ``j``
(0 or 1) of the partition uses bit ``j`` or the ``j``-th field of each bus.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 14 55

   * - port
     - dir
     - width
     - lane ``j``
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - clock, from the group clock gate of the partition
   * - ``rst_n``
     - in
     - 1
     -
     - synchronized core reset, active low, used synchronously
   * - ``scan_en``
     - in
     - 1
     -
     - test enable of the functional clock gates and scan enable of the chains
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, tied low in RTL
   * - ``slot_sync``
     - in
     - 1
     -
     - high once per frame, in the cycle before phase 0
   * - ``time_now``
     - in
     - 16
     -
     - time base in ticks, one cycle old at the port
   * - ``desc_valid``
     - in
     - 2
     - bit ``j``
     - high only in the cycle before lane ``j``'s read phase (lane 0 the
       ``slot_sync`` cycle, lane 1 the cycle after), ignored otherwise
   * - ``desc_hash``
     - in
     - 20
     - ``10j+9:10j``
     - bucket index
   * - ``desc_length``
     - in
     - 28
     - ``14j+13:14j``
     - length in bytes
   * - ``desc_class``
     - in
     - 10
     - ``5j+4:5j``
     - class
   * - ``desc_arrival``
     - in
     - 32
     - ``16j+15:16j``
     - arrival stamp
   * - ``prof_wr_valid``
     - in
     - 1
     -
     - one-cycle pulse, at most one in four cycles, written in the next phase-2
       cycle
   * - ``prof_wr_class``
     - in
     - 5
     -
     - class to write
   * - ``prof_wr_data``
     - in
     - 46
     -
     - profile word
   * - ``init_done``
     - out
     - 1
     -
     - 1 once bucket and profile initialization has finished since reset
   * - ``verdict_valid``
     - out
     - 2
     - bit ``j``
     - one-cycle pulse per packet, from the decision register
   * - ``verdict_pass``
     - out
     - 2
     - bit ``j``
     - 1 pass, 0 drop
   * - ``verdict_length``
     - out
     - 28
     - ``14j+13:14j``
     - length of the packet, for the byte counters
   * - ``err_corrected``
     - out
     - 2
     - bit ``j``
     - with ``verdict_valid``, the SRAM word of the packet had a corrected
       single error
   * - ``err_uncorrectable``
     - out
     - 2
     - bit ``j``
     - with ``verdict_valid``, the SRAM word of the packet had a double error
   * - ``sweep_corrected``
     - out
     - 2
     - bit ``j``
     - pulse, the sweep wrote back a corrected word
   * - ``event_valid``
     - out
     - 2
     - bit ``j``
     - pulse, a rate event for this packet
   * - ``event_cause``
     - out
     - 4
     - ``2j+1:2j``
     - 0 cut, 1 step, 2 default, 3 bounds
   * - ``event_bucket``
     - out
     - 20
     - ``10j+9:10j``
     - bucket index
   * - ``event_class``
     - out
     - 10
     - ``5j+4:5j``
     - class
   * - ``event_rate``
     - out
     - 32
     - ``16j+15:16j``
     - the new rate
