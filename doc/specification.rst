Powassan-RL specification
=========================

Design
------

Powassan-RL is the per-source rate limiter of a DDoS-scrubbing line card. The
front end of the card hashes each packet by its source onto one of eight lanes
and hands that lane a descriptor with a bucket index, the packet length, a
class and an arrival time. The lane reads the source's token bucket from SRAM,
refills it by the elapsed time times the allowed rate, debits the packet and
answers pass or drop. The allowed rate adapts too. Repeated violations cut it
by a fraction set for the class, compliance raises it by a step set for the
class, and it stays between the class minimum and maximum. Each lane takes one
descriptor every three cycles of the 892.86 MHz core clock (1.120 ns).

The block is built in ASAP7 at two levels. The hardened partition
``rl_partition`` holds two lanes, their eight bank SRAMs and one profile SRAM
that the two lanes share. It is placed four times in a row, from
``u_partition0`` at the west end to ``u_partition3`` at the east end. Under the
row, the top ``powassan_rl`` runs a spine from west to east that holds the
ingress registers, the verdict egress, the lane counters, the event ring, the
APB registers, the time base, the test clocks and the reset synchronizers.
Descriptors enter on the west edge and verdicts leave on the east edge. The
ports and registers are specified in "Powassan-RL interface".

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - unit
     - place
     - job
   * - lane
     - partition, two per partition
     - bucket read, SEC-DED decoding, refill, debit, rate adaptation, refresh
       sweep and bucket initialization
   * - profile table
     - partition, between the lanes
     - 32 class profiles, read by both lanes and written from APB
   * - ingress
     - spine, west end
     - one descriptor register per lane, credits and the registered
       ``desc_ready``
   * - spine pipeline
     - spine, under the partitions
     - descriptors, ``slot_sync``, time and profile writes toward the
       partitions, and verdicts, error flags and events back
   * - egress
     - spine, east end
     - per-lane verdict FIFO of 8 entries and the verdict output register
   * - lane counters
     - spine, under each partition
     - packets and bytes passed and dropped, SEC-DED errors and lost events
   * - event ring
     - spine, centre
     - one holding register per lane, the merge, and a 256-entry ring in two
       event SRAMs
   * - APB registers
     - spine, centre, on ``pclk``
     - configuration, status, profile writes, counter snapshots, event pops and
       the interrupt
   * - time base
     - spine
     - tick counter and the time ``now``
   * - test clocks
     - spine, centre
     - shift sequencer, five group clock gates and the ``pclk`` clock
       multiplexer
   * - resets
     - spine, centre
     - reset synchronizers for both clocks and the handshakes between them

Lane ``l`` of the chip is lane ``l mod 2`` of partition ``l div 2`` (instance
``u_partitionP.u_lane0`` or ``u_partitionP.u_lane1``). The package ``rl_pkg``
sets ``LANES_PER_PARTITION = 2``, ``PARTITIONS = 4`` and ``LANES = 8``. Each
lane has four bank wrappers ``u_bank0`` to ``u_bank3``, each around a
``fakeram_256x64`` instance ``u_ram``. The profile wrapper ``u_profile`` of the
partition holds a ``fakeram_32x46`` instance ``u_ram``, and the event ring
wrappers ``u_event_ram0`` and ``u_event_ram1`` each hold a
``fakeregfile_128x64`` instance ``u_ram``. SRAMs, clock gates, clock
multiplexers and synchronizers always stand behind wrappers. All inputs and
outputs of the partition are registered inside it, except the clock, the reset
and the scan ports.

There are two clock domains, the core clock ``clk`` (1.120 ns) and the APB
clock ``pclk`` (10 ns), and they are asynchronous. All flops of both domains
use a synchronous reset, except the two reset synchronizers, which assert
asynchronously. The data registers of the clock crossings have no reset, nor
have the synchronizers that carry each side's reset, ``core_ready`` and
``defaults_restored`` to the other side.

Lane pipeline
-------------

Slots and phases
~~~~~~~~~~~~~~~~

Core time is divided into frames of three cycles, phases 0, 1 and 2. The top
holds the only frame counter and sends each partition a ``slot_sync`` pulse
once per frame. At the partition port ``slot_sync`` is high in the cycle before
a phase-0 cycle. Lane ``j`` of a partition reads its banks in phase ``j``,
writes them back in phase ``j+1`` and runs the refresh sweep in phase ``j+2``
(all mod 3). The profile SRAM is read by lane 0 in phase 0 and by lane 1 in
phase 1, and it is written in phase 2. Each SRAM thus has a single user in any
cycle, and no lane waits for another.

.. list-table:: Partition SRAMs by phase
   :header-rows: 1

   * - phase
     - lane 0 banks
     - lane 1 banks
     - profile SRAM
   * - 0
     - packet read
     - sweep read and sweep write
     - read by lane 0
   * - 1
     - packet write
     - packet read
     - read by lane 1
   * - 2
     - sweep read and sweep write
     - packet write
     - written from ``prof_wr_*``

A sweep read and a sweep write in the same cycle go to buckets two apart, which
always lie in different banks.

The ingress sends lane ``l``'s descriptor to its partition in the cycle before
the read phase of that lane. At the partition port, ``desc_valid[j]`` can be
high only in that cycle (for lane 0 the ``slot_sync`` cycle, for lane 1 the
cycle after it), and the partition ignores it in any other cycle. One spine
register stage between the ingress and the partition is allowed if
``slot_sync`` passes through the same number of stages.

Cycle by cycle
~~~~~~~~~~~~~~

The table follows one packet through a lane whose read phase is ``p``. Cycle 0
is the cycle of the handshake at the west port, and cycle 1 is the first cycle
in which the ingress register holds the descriptor. The wait ``w`` (0 to 2
cycles) is the time the descriptor spends in the ingress register before its
slot comes round. The last column lists the logic whose result the register in
that row captures.

.. list-table:: One packet through a lane
   :header-rows: 1
   :widths: 8 8 24 60

   * - cycle
     - phase
     - register holding the packet
     - logic ahead of the register
   * - 1
     -
     - top ingress register (west)
     - descriptor taken at the west port, then held until the cycle before the
       read phase
   * - 2+w
     - p
     - partition input register
     - drives the bank and profile SRAM addresses (read phase)
   * - 3+w
     - p+1
     - SRAM outputs
     - bank word (64 bits) and profile word (46 bits)
   * - 4+w
     - p+2
     - corrected bucket
     - syndrome, single-bit correction and error flags
   * - 5+w
     - p
     - refill 1
     - forward select, elapsed time, first half of elapsed time times rate,
       candidate rates
   * - 6+w
     - p+1
     - refill 2
     - product summed, tokens refilled and clamped to the burst
   * - 7+w
     - p+2
     - decision
     - debit compare, verdict, history, rate select and the new bucket, which
       also drive the partition outputs
   * - 8+w
     - p
     - top egress register (east)
     - the verdict crosses the spine
   * - 9+w
     - p+1
     - verdict output register
     - ``verdict_valid`` at the east port when the FIFO ahead is empty and the
       verdicts of the lane flow

The write-back register is loaded from the decision register through the
SEC-DED encoder at the end of cycle 7+w and keeps the word until the next
packet of the lane loads it. The bank SRAM is written from it at the end of
cycle 9+w, in the write phase.

Forwarding
~~~~~~~~~~

The write of a packet lands in the SRAM after the next two packets of the lane
have read it. Those two packets must get the bucket state some other way. The
logic ahead of refill 1 chooses among three sources, newest first:

a. the decision register of the lane, if it holds a packet of the same bucket
   index (the packet one slot earlier),
b. the write-back register, if it holds a packet of the same bucket index whose
   SRAM write this packet has not yet seen (always the case for the packet two
   slots earlier),
c. the corrected SRAM word.

The newest valid match wins. The result of a packet already contains all
earlier packets of its bucket. The decision register therefore holds a newer
state than the write-back register, which in turn is newer than the SRAM. As a
result, packets of one bucket in consecutive slots get the result they would
get one after another.

The example below has three packets A, B and C of one bucket in consecutive
slots of a lane, with ``w = 0``. They read the SRAM in cycles 2, 5 and 8.

.. list-table:: Forwarding for packets in consecutive slots
   :header-rows: 1

   * - cycle
     - decision register
     - write-back register
     - packet in forward select
     - source taken
   * - 7
     - A
     - older packet
     - B (its SRAM word predates A)
     - A from the decision register
   * - 10
     - B
     - A (written at the end of cycle 9)
     - C (read in cycle 8, before A's write)
     - B from the decision register
   * - 13
     - C
     - B (written at the end of cycle 12)
     - D (read in cycle 11, after A's write)
     - C from the decision register

If B belonged to another bucket, C would take A from the write-back register,
and D would find A's state in the SRAM word.

The write-back register keeps its packet until the next one arrives. On a quiet
lane it can therefore hold a packet whose write the reader has already seen in
the SRAM. It is not forwarded then, because the sweep may have updated the
bucket in the SRAM since. The SEC-DED flags, their counts and the double-error
default take effect only when the SRAM word is selected. A stale word is
overwritten by the forwarded state, and an upset in it does no harm. It is
counted only by a packet that selected that word. One upset is therefore
counted at most once, and a stale word cannot override newer state. The sweep
cannot count it a second time either, because a packet that reads the word
between the read and the write of the sweep cancels that write.

Formats
-------

Bucket word
~~~~~~~~~~~

A bucket is 56 data bits ``d[55:0]`` under a SEC-DED code with six check bits
``c[5:0]`` and an overall parity bit ``p``. The 64-bit bank word is laid out as
follows.

.. list-table::
   :header-rows: 1

   * - word bits
     - content
   * - 55:0
     - data ``d[55:0]``
   * - 61:56
     - check bits ``c[5:0]``
   * - 62
     - overall parity ``p``
   * - 63
     - written 0, ignored on read

.. list-table::
   :header-rows: 1

   * - data bits
     - field
     - unit
   * - 15:0
     - ``rate``, the allowed rate
     - bytes per tick
   * - 35:16
     - ``tokens``
     - bytes
   * - 51:36
     - ``last``, the last-update time
     - ticks
   * - 55:52
     - ``hist``, the last four outcomes, bit 0 newest
     - 1 for a violation

The bucket index of a descriptor is ``b = desc_hash[9:0]`` of its lane. Bank
``b[1:0]`` holds the bucket at SRAM address ``b[9:2]``, which places
consecutive indices in different banks. The 1,024 buckets of a lane are not
shared with other lanes.

Profile word
~~~~~~~~~~~~

A class profile is 46 bits. Its fields are stored in coarser units than the
bucket, and the lane widens them by shifting in zeros before any clamp or
compare.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - widened value
   * - 11:0
     - ``max_rate``
     - ``maxr = max_rate << 4`` (rate bits 15:4)
   * - 19:12
     - ``min_rate``
     - ``minr = min_rate << 8`` (rate bits 15:8)
   * - 31:20
     - ``burst``
     - ``burst << 8`` tokens (token bits 19:8)
   * - 39:32
     - ``step``
     - ``step << 4`` added to the rate
   * - 42:40
     - ``cut_shift``
     - a cut takes ``rate >> cut_shift`` off the rate
   * - 45:43
     - ``threshold``
     - violations among the last four outcomes at which a drop cuts the rate

The default profile has ``max_rate`` 0xFFF, ``min_rate`` 0x00, ``burst`` 0x006,
``step`` 0x01, ``cut_shift`` 1 and ``threshold`` 2. Its word is
0x1101_0060_0FFF, and widened it allows rates up to 65,520 bytes per tick, a
burst of 1,536 bytes and a step of 16, and it halves the rate on a cut once two
of the last four packets were violations. The largest burst is 0xFFF00
(1,048,320 bytes), which stays below 0xFFFFF, the largest value of the token
field. The sweep relies on that in section "Refresh sweep".

The SEC-DED code
----------------

Shortening
~~~~~~~~~~

We use the extended Hamming code (64,57) shortened to (63,56). The full code
numbers its Hamming positions 1 to 63, puts a check bit at every power of two
and data at the other 57 positions, and adds one overall parity bit. We drop
Hamming position 63, which is treated as a data bit that is always zero and is
never stored. That leaves 56 data bits, 6 check bits and the parity bit, 63
bits in all, and one bit of the word is spare. Shortening removes codewords but
keeps the minimum distance of four, and with it the promise of the decoder. The
check matrix and the decoder follow the note "Extended Hamming code: SECDED
decoding", sections "The parity-check matrix" and "The SECDED decoder and its
promise". Our syndrome ``s`` is the label part of the syndrome in that note and
our overall parity ``q`` its parity part, and the overall parity bit has the
all-zero label.

The check matrix
~~~~~~~~~~~~~~~~

Check bit ``c[j]`` sits at Hamming position ``2^j`` (positions 1, 2, 4, 8, 16
and 32). Data bit ``d[i]`` sits at the ``i``-th position, in increasing order,
among positions 3 to 62 that are not powers of two. The column of position
``k`` in the check matrix is the binary number ``k`` itself, and the parity row
covers all 63 stored bits. The position rule works out as follows.

.. list-table::
   :header-rows: 1

   * - data bits
     - Hamming positions
     - position of ``d[i]``
   * - ``d[0]``
     - 3
     - ``i + 3``
   * - ``d[1]`` to ``d[3]``
     - 5 to 7
     - ``i + 4``
   * - ``d[4]`` to ``d[10]``
     - 9 to 15
     - ``i + 5``
   * - ``d[11]`` to ``d[25]``
     - 17 to 31
     - ``i + 6``
   * - ``d[26]`` to ``d[55]``
     - 33 to 62
     - ``i + 7``

Check bit ``c[j]`` is the XOR of the data bits whose position has bit ``j``
set. Each check bit covers 30 data bits.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - check bit
     - position
     - data bits covered
   * - ``c[0]``
     - 1
     - 0, 1, 3, 4, 6, 8, 10, 11, 13, 15, 17, 19, 21, 23, 25, 26, 28, 30, 32,
       34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54
   * - ``c[1]``
     - 2
     - 0, 2, 3, 5, 6, 9, 10, 12, 13, 16, 17, 20, 21, 24, 25, 27, 28, 31, 32,
       35, 36, 39, 40, 43, 44, 47, 48, 51, 52, 55
   * - ``c[2]``
     - 4
     - 1 to 3, 7 to 10, 14 to 17, 22 to 25, 29 to 32, 37 to 40, 45 to 48, 53 to
       55
   * - ``c[3]``
     - 8
     - 4 to 10, 18 to 25, 33 to 40, 49 to 55
   * - ``c[4]``
     - 16
     - 11 to 25, 41 to 55
   * - ``c[5]``
     - 32
     - 26 to 55

The parity bit ``p`` is the XOR of all 56 data bits and all 6 check bits, which
gives the 63 stored bits even parity.

Decoding
~~~~~~~~

From the word as read (``d'``, ``c'``, ``p'``) the decoder forms the syndrome
``s[j] = c'[j] XOR (XOR of the d'[i] whose position has bit j set)`` and the
overall parity ``q``, the XOR of all 63 stored bits.

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``s``
     - meaning
     - action
     - flag
   * - 0
     - 0
     - no error
     - none
     - none
   * - 1
     - 0
     - the parity bit flipped
     - data used as read
     - ``corrected``
   * - 1
     - a power of two
     - a check bit flipped
     - data used as read
     - ``corrected``
   * - 1
     - a data position (3 to 62, not a power of two)
     - that data bit flipped
     - the data bit at position ``s`` is inverted
     - ``corrected``
   * - 1
     - 63
     - points at the removed position (three or more flips)
     - none
     - ``uncorrectable``
   * - 0
     - not 0
     - two bits flipped
     - none
     - ``uncorrectable``

A syndrome of 63 cannot come from a single flip because position 63 is not
stored. Under the promise of at most two flips it does not appear, and flagging
it costs nothing.

As an example, take the initial bucket described in section "Initialization",
whose data are 0x00_000F_FFFF_FFFF. Its check bits are 0x14 (``c[2]`` and
``c[4]``), its parity is 0 and its word is 0x1400_000F_FFFF_FFFF. If ``d[20]``
flips, the decoder finds ``s = 26`` and ``q = 1``. Position 26 holds ``d[20]``,
which is inverted back. If ``d[3]`` (position 7) flips as well,
``s = 26 XOR 7 = 29`` and ``q = 0``, and the word is uncorrectable. A flip of
``c[2]`` (word bit 58) alone gives ``s = 4`` and ``q = 1``, and a flip of the
parity bit (word bit 62) gives ``s = 0`` and ``q = 1``.

The bucket update
-----------------

Rules
~~~~~

The update of a packet works on the bucket ``B`` (``rate``, ``tokens``,
``last``, ``hist``) chosen by the forward select, the widened profile of its
class (``maxr``, ``minr``, ``burst``, ``step``, ``cut_shift``, ``threshold``),
the arrival time ``a`` and the length ``L``.

1. If the SRAM word was selected and is uncorrectable, ``B`` is replaced by the
   class default, rate ``maxr``, tokens ``burst``, last ``a`` and history 0,
   and the packet is marked ``default``.
2. The elapsed time is ``d = (a - B.last) mod 2^16``. If ``d >= 2^15``, then
   ``d`` counts as 0 and the stored time is kept (``last' = B.last``).
   Otherwise ``last' = a``.
3. The refill is ``d * B.rate`` (32 bits), and the refilled level is
   ``t1 = min(B.tokens + refill, burst)``, computed exactly without overflow.
4. The packet passes if ``t1 >= L``. Then ``tokens' = t1 - L``, and otherwise
   ``tokens' = t1``.
5. The history shifts in the outcome, ``hist' = {B.hist[2:0], !pass}``, and
   ``v`` is the number of ones in ``hist'``.
6. A drop cuts the rate when ``v >= threshold``. The candidate rate is
   ``B.rate + step`` after a pass, ``B.rate - (B.rate >> cut_shift)`` after a
   cut and ``B.rate`` otherwise, in 17-bit arithmetic. The new rate is
   ``rate' = min(max(candidate, minr), maxr)``, and ``maxr`` wins when a
   profile sets ``minr`` above it.
7. The new bucket ``{rate', tokens', last', hist'}`` goes to the decision
   register and from there to the write-back register.
8. The packet makes a rate event when it is marked ``default`` or when
   ``rate' != B.rate``. The cause is 2 (default) for a ``default`` packet,
   otherwise 1 (step) after a pass, 0 (cut) after a cut, and 3 (bounds) when
   only the class limits moved the rate. The event carries ``rate'``, the
   bucket index and the class.

Note that ``cut_shift`` 0 cuts the rate to ``minr``, a ``threshold`` of 0 makes
all drops cut, and a ``threshold`` above 4 makes none. A packet longer than the
class burst is always dropped.

Worked examples
~~~~~~~~~~~~~~~

All examples use the default profile unless the table says otherwise. Bucket
states are written as rate, tokens, last and history.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 40 14

   * - case
     - bucket before
     - packet
     - working
     - result and event
   * - step
     - 16, 0, 100, 0000
     - ``a`` 196, ``L`` 1,000
     - ``d`` = 96, refill 1,536, ``t1`` = 1,536, pass, tokens 536, candidate 16
       + 16 = 32
     - 32, 536, 196, 0000, step with rate 32
   * - cut
     - 4,096, 100, 1,000, 0001
     - ``a`` 1,000, ``L`` 1,500
     - ``d`` = 0, ``t1`` = 100, drop, history 0011 gives ``v`` = 2 and a cut of
       4,096 >> 1
     - 2,048, 100, 1,000, 0011, cut with rate 2,048
   * - late stamp and bounds (``max_rate`` 0x010, ``maxr`` 256)
     - 1,000, 20, 5,000, 0000
     - ``a`` 4,990, ``L`` 64
     - ``d`` = 65,526 lies in the upper half and counts as 0, ``last`` stays
       5,000, ``t1`` = 20, drop, ``v`` = 1 so no cut, 1,000 clamped to 256
     - 256, 20, 5,000, 0001, bounds with rate 256
   * - first packet after reset
     - initial bucket 65,535, 1,048,575, 0, 0000
     - ``a`` 300, ``L`` 64
     - ``d`` = 300, ``t1`` clamps to 1,536, pass, candidate 65,551 clamped to
       65,520
     - 65,520, 1,472, 300, 0000, step with rate 65,520
   * - double error
     - uncorrectable word
     - ``a`` 7,000, ``L`` 100
     - default bucket 65,520, 1,536, 7,000, 0000, then ``d`` = 0 and pass
     - 65,520, 1,436, 7,000, 0000, default with rate 65,520

In the first case the bank word goes from 0x6500_0640_0000_0010 to
0x3800_0C40_0218_0020. The fourth case shows that after a core reset the first
packet of each bucket makes a step event (when events of its lane are enabled),
because the initial rate of 0xFFFF lies above any class maximum.

Time
----

The time base at the top counts ticks. Its counter ``tick_count`` counts core
cycles, and in the cycle in which it reaches or passes ``TICK.divider`` it
returns to 0 and ``now`` advances by one (16 bits, wrapping). So ``now``
advances once per ``divider + 1`` core cycles, and a tick is at least one cycle
long. A core reset restarts both at 0. The value ``now`` is given to the front
end on ``desc_time_now`` from a register, and the front end stamps
``desc_arrival`` in the same time. It also goes to the partitions, which see it
one cycle old at their ``time_now`` port, and to the event ring.

Rates are in bytes per tick. With ``divider`` 892, for example, a tick is 893 x
1.120 ns = 1.00016 us. A rate of 1 is then about 8 Mb/s, the default step of 16
is about 128 Mb/s, and the default maximum of 65,520 is about 524 Gb/s. The
time field then wraps after 65.5 ms.

The elapsed time of a packet is its arrival time minus the last-update time of
the bucket, modulo 2^16. A difference in the upper half (2^15 or more) means
that the packet was stamped before the stored time, which happens when the
sweep or an earlier packet has moved the bucket past it. Such a packet gets no
refill and keeps the stored last-update time. If it wrote its older stamp
instead, the next packet would be credited for an interval that the bucket had
already been given.

Refresh sweep
-------------

Operation
~~~~~~~~~

The last-update time has only 16 bits. A bucket that saw no packet for half a
wrap would look as if it had just been updated. Each lane therefore runs a
refresh sweep in its sweep phase. The sweep reads bucket ``k`` in one sweep
slot, for ``k = 0, 1, ..., 1023`` and wrapping, and if it writes the bucket, it
does so in the sweep slot two frames later. At one bucket per frame a full pass
takes 1,024 frames (3,072 cycles).

For the word read, corrected by the SEC-DED decoder, with ``now`` taken from
the ``time_now`` port of the partition at the read, the sweep does the
following.

* An uncorrectable word is not written and not counted. The next packet of that
  bucket counts it and applies the default.
* With ``age = (now - last) mod 2^16``, a bucket that is a quarter wrap old or
  older, ``16,384 <= age < 32,768``, gets ``last' = now - 8,192`` (mod 2^16)
  and ``tokens' = min(tokens + (age - 8,192) * rate, 0xFFFFF)``, with rate and
  history unchanged, and it is written.
* Otherwise, a word with a corrected single error is written back unchanged.
* Otherwise nothing is written.

The write is dropped if any packet of the same bucket was read from or written
to the bank by this lane between the read and the write of the sweep. The write
of such a packet supersedes the sweep in any case. ``sweep_corrected`` pulses
only when a corrected word is actually written.

The sweep keeps all buckets young. The age of a bucket grows by at most one
tick per cycle, and the sweep comes back to it after 3,072 cycles. The age
therefore stays below 16,384 + 3,072 = 19,456 ticks, well below the half wrap
of 32,768. A pass could be as long as 16,384 cycles before a bucket might reach
the half wrap between two visits.

Queued packets
~~~~~~~~~~~~~~

The front end must present each descriptor at the west port no more than 8,192
ticks after its arrival stamp, measured against ``desc_time_now`` in the
handshake cycle. Within that bound the sweep never changes a verdict. The sweep
credits a bucket only up to ``now - 8,192``, and any packet that can still
reach the bucket is stamped at that time or later and collects the rest.

To see this, take a sweep that reads a bucket at partition time ``N`` and
writes it six cycles later. A packet that reads the bank after that write does
so at least seven cycles after the sweep read, because packet reads and sweep
writes fall in different phases. The packet was handed over at the west port at
most four cycles before its bank read, and so at least three cycles after the
sweep read. In the handshake cycle ``desc_time_now`` was therefore at least
``N``, because the time at the partition lags the time at the top. With the
bound of the front end, the stamp is at least ``N - 8,192``, which is the swept
``last'``. The elapsed time of the packet is then in the lower half, and its
refill covers the interval from ``last'`` to its stamp. Together with the
credit of the sweep, that is the whole interval from the old ``last`` to the
stamp. The saturation of the sweep at 0xFFFFF cannot change the result either,
because the burst clamp that follows is at most 0xFFF00. The packet therefore
sees the same ``t1``, verdict and new bucket as without the sweep. Packets that
read the bank before the sweep write either wrote their state before the sweep
read, which the sweep then sees, or they cancel the sweep write.

A worked case shows why the lag is needed. A class has ``step`` 0 and the
default burst of 1,536, and one bucket holds rate 16, tokens 1,536 and last 0.
Three 1,536-byte packets of that bucket are stamped 0, 96 and 192, which
matches the rate of the bucket. They wait in the front end behind
``verdict_ready`` held low, the sweep reads the bucket at time 200, and the
packets enter at time 210.

* With the quarter-wrap rule the age at the sweep is 200, below 16,384, and the
  sweep writes nothing. The first packet finds ``d`` = 0 and 1,536 tokens and
  passes with 0 left. The second finds ``d`` = 96, a refill of 1,536, and
  passes. The third passes the same way. All three pass.
* A sweep that credited the full age and set last-update to ``now`` would have
  written tokens 4,736 and last 200. The first packet then passes at the burst
  clamp of 1,536, which throws away the rest of the credit, and keeps last 200.
  The next two packets, stamped before 200, get no refill and are dropped.

When the sweep does act, the credits add up to the same total. Take a class
with ``burst`` 0xFFF and a bucket with rate 16, tokens 0 and last 1,000. The
sweep reads it at time 20,000, with age 19,000, and writes last 11,808 and
tokens (19,000 - 8,192) x 16 = 172,928. A packet stamped 11,900 that reached
the west port at time 20,050 finds ``d`` = 92 and ``t1`` = 172,928 + 1,472 =
174,400, which is what it would have found with ``d`` = 10,900 and no sweep.

Initialization
--------------

When the partition leaves reset, each lane writes the initial bucket to all
four banks at once, one address per cycle, which takes 256 cycles. The initial
bucket has rate 0xFFFF, tokens 0xFFFFF, last 0 and history 0, correctly encoded
(word 0x1400_000F_FFFF_FFFF). It reads as a full bucket, and the burst and rate
clamps of its first packet bring it into its class. At the same time the
profile table is written with the default profile in 32 cycles. The partition
raises ``init_done`` when both are finished, at most 260 cycles after the
reset, and accepts no descriptor before that. The top keeps ``desc_ready`` low
until the core reset is released and ``init_done`` is 1 in all four partitions.
Initialization uses all three phases, and the sweep starts after it at bucket
0.

Profile writes
--------------

A write of ``PROF_WRITE`` sends one profile word to the same class entry of all
four partitions' tables. A ``prof_wr_valid`` pulse at the partition port is
held in a register and written in the next phase-2 cycle. The top sends at most
one profile write in four cycles. A packet whose profile read comes after that
phase-2 cycle sees the new entry.

The core acknowledges the APB request no earlier than the cycle in which it
sends the write toward the partitions. The acknowledge then needs at least two
``pclk`` cycles (20 ns, about 18 core cycles) to complete the APB access, far
longer than the spine and the wait for phase 2. A packet accepted at the west
port after the access completes therefore always sees the new entry.

Events
------

Event record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - time, ``now`` at the top when the event enters the holding register of
       its lane. It enters at the end of cycle 7 + w of its packet, so the time
       equals ``desc_time_now`` in cycle 8 + w.
   * - 18:16
     - lane (0 to 7)
   * - 28:19
     - bucket index
   * - 33:29
     - class
   * - 49:34
     - new rate
   * - 51:50
     - cause (0 cut, 1 step, 2 default, 3 bounds)
   * - 63:52
     - zero

For example, a cut to rate 2,048 on bucket 0x155 of lane 3 in class 7 at time
0x1234 is the record 0x0000_2000_EAAB_1234.

Only lanes whose bit in ``CTRL.event_enable`` is 1 make events. The events of
other lanes are discarded and not counted as lost.

Holding registers and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a one-entry holding register on the spine. A new event enters it
if the register is empty or is drained in the same cycle. Otherwise the new
event is lost and counted in ``events_lost`` of the lane.

The merge drains up to two holding registers per cycle into the ring, with
rotating priority. It searches the lanes in the order ``rr``, ``rr+1``, ...,
``rr+7`` (mod 8) and takes the first two full registers. After a cycle that
drained at least one event, ``rr`` becomes the last drained lane plus one (mod
8). ``rr`` is 0 after a core reset and keeps its value through an APB reset.
Events drained in one cycle enter the ring in that order. The merge drains
only into free ring entries, counted from the view of the ring in the core,
whose read pointers come over from ``pclk``. When the ring is full the holding
registers keep their events, and further events of those lanes are lost.
While the core sees an APB reset, the merge drains nothing, so the holding
registers keep their events and further events of those lanes are lost and
counted. Events drained in the first four core cycles after ``presetn`` falls
are emptied with the ring.

A lane makes at most one event per frame. The eight lanes together make up to
eight per frame, while the merge drains six. The holding registers absorb a
burst of events in one frame. Under sustained events from all lanes, two events
per frame are lost, spread over the lanes by the rotation. An event is lost
only when the holding register of its lane still holds the previous event, or
when the ring is full.

Ring
~~~~

The ring has 256 entries. Entry ``n`` (the write count mod 256) is kept in
event SRAM ``n mod 2`` at address ``(n div 2) mod 128``. Each SRAM has a write
pointer of 8 bits (7 address bits and a wrap bit), which advances by at most
one per cycle because consecutive entries alternate between the SRAMs. The
pointer crosses to ``pclk`` in Gray code. Each SRAM's read pointer crosses back
to the core the same way. The APB side reads the entries in ring order,
alternating between the SRAMs. Software sees the entries through ``EVT_COUNT``,
``EVT_DATA_LO`` and ``EVT_DATA_HI``.

Lane counters
-------------

The counters are kept per chip lane in the core domain. They wrap, are cleared
by a core reset and follow the partition outputs.

.. list-table::
   :header-rows: 1

   * - counter
     - bits
     - counts
   * - ``pkt_pass``
     - 32
     - verdicts with pass
   * - ``pkt_drop``
     - 32
     - verdicts with drop
   * - ``bytes_pass``
     - 48
     - ``verdict_length`` of passed packets
   * - ``bytes_drop``
     - 48
     - ``verdict_length`` of dropped packets
   * - ``corrected``
     - 16
     - ``err_corrected`` with a verdict, plus ``sweep_corrected`` pulses (both
       can add in one cycle)
   * - ``uncorrectable``
     - 16
     - ``err_uncorrectable`` with a verdict
   * - ``events_lost``
     - 16
     - events lost at the holding register

A snapshot copies all counters of one lane in the same cycle, and software
reads them as one consistent set.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - mode
     - clocks (SDC names)
     - state
   * - func
     - ``clk`` 1.120 ns on port ``clk``, ``pclk`` 10 ns on port ``pclk``,
       asynchronous
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``test_clk`` 2.0 ns on port ``clk``, generated clocks ``shift_group0``
       to ``shift_group3`` (partitions 0 to 3) and ``shift_group4`` (top), each
       10 ns and high for 1 ns starting 2k ns after the edge of the test clock
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - ``test_clk`` 2.0 ns on port ``clk``, all groups pulsed together
     - ``test_mode`` 1, ``scan_en`` 0

Inside the partition there is one clock, ``clk``. It has a period of 1.120 ns
in func, 10 ns with a 1 ns pulse in shift, and 2.0 ns in capture.

Each group has a clock gate, ``u_group_gate0`` to ``u_group_gate3`` for the
partitions and ``u_group_gate4`` for the flops of the top. Each is the wrapper
``rl_clock_gate`` around the ICGx1 cell of the kit. The enable of gate ``k`` is
``!test_mode | !scan_en | group_select[k]``, and its test enable is tied low.
The gate is therefore open in func and capture, and in shift it passes only the
pulse of its group. A test enable at ``scan_en`` would open all five gates at
once and undo the stagger. The functional clock gates inside a group do take
``scan_en`` as their test enable. ``group_select`` is one-hot and rotates 0, 1,
2, 3, 4, 0 on each rising edge of ``clk`` while ``test_mode`` and ``scan_en``
are both 1. Its flops are test control and stay off the chains.

The stagger spreads the shift current. Group ``k`` gets one pulse in five test
clock cycles, at ``2k`` ns in a 10 ns window. Each chain thus shifts once per
10 ns (100 MHz), and only one group switches in any 2 ns slot.

In test mode the ``pclk`` domain is clocked by group 4's clock through the
clock multiplexer wrapper ``rl_clock_mux``, and the APB flops shift with the
top. Both reset synchronizers are bypassed in test mode, and the tester drives
``rst_n`` and ``presetn`` directly. In capture the ports behave as in func, on
the test clock, with the APB port on the same clock.

The tester must change ``test_mode`` and ``scan_en`` only while the test clock
is stopped, with no edge on ``clk`` for at least 4 ns (two test clock cycles)
before and after each change. The scan enable fans out to every scan flop, so
it is treated as a static signal and is not timed at the test clock, and
``test_mode`` is treated the same way. The paths from both ports are bounded to
four core cycles (4.48 ns) and have no hold check, which holds only under this
rule. Around each change of ``test_mode`` the tester also stops ``pclk``, with
no edge on ``pclk`` for at least 4 ns before and after. ``rl_clock_mux``
switches the APB domain's clock between ``pclk`` and group 4's clock on
``test_mode`` with a plain multiplexer, which could pass a glitch if either
clock ran while it switched.

In shift the tester holds every functional input still. These are all input
ports except ``clk``, ``pclk``, ``scan_in``, ``scan_en`` and ``test_mode``. It
sets them before shift begins and keeps them until shift has ended, with
``rst_n`` and ``presetn`` deasserted. The kit's scan flop has a hold check on
D that does not depend on SE, so sign-off would time the functional inputs
into D in shift even with ``scan_en`` at 1. The shift constraints time no path
from these ports, or from ``rst_n`` and ``presetn``, which holds only under
this rule.

In capture the tester holds ``scan_in`` still. It asserts and releases
``rst_n`` and ``presetn`` only while the test clock is stopped, with no edge on
``clk`` for at least 4 ns before and after. The other functional inputs are
timed at the test clock and may change. The capture constraints time no path
from ``scan_in`` and the resets, which never bind under this rule.

The tester changes ``scan_in`` in shift, and every input in capture, only at a
falling edge of the test clock, while ``clk`` is low. A group's chains thus
see ``scan_in`` settle between the end of the group's pulse and one test clock
cycle before its next pulse, and the shift constraints time ``scan_in`` from
that edge. The capture constraints keep the specification's budget of 0 to
40% of the test clock from the mean clock arrival for the inputs that may
change, so the hardware meets their hold without the rule.

The testbench stops ``clk`` and ``pclk`` low around each change of
``test_mode`` and ``scan_en``, and ``clk`` around each reset change in
capture. It fails any run that breaks one of these rules.

The shift sequencer returns to group 0 on a ``clk`` edge with ``scan_en`` low,
so every shift must follow at least one such edge, which the capture pulse or
the reset sequence gives. After test mode the flops hold scan data, so both
resets are applied for their minimum length before function resumes.

Resets
------

Each reset alone
~~~~~~~~~~~~~~~~

``rst_n`` resets the core and ``presetn`` resets the APB domain. Both assert
asynchronously and are released through two-flop synchronizers on their clock.
The partitions take the synchronized core reset as a synchronous input. Each
side also sees the reset of the other side through a synchronizer, which it
uses to empty the event ring and to cancel the handshake between the clocks.
That synchronizer, and the one that brings ``core_ready`` and
``defaults_restored`` to the ``pclk`` side, sample through their own side's
reset, so that after a reset of one side alone the other side's state is
seen as it is from the first cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - state
     - core reset alone
     - APB reset alone
   * - lanes, partitions, ingress and egress
     - cleared, and descriptors and verdicts in flight are discarded
     - continue, and verdicts are unaffected
   * - buckets and profile tables
     - initialized again to the initial bucket and the default profile
     - kept
   * - ``CTRL`` and ``TICK``
     - back to 0xFF and 0
     - kept
   * - time base
     - restarts at 0
     - continues
   * - counters and the snapshot
     - cleared
     - kept
   * - event holding registers
     - cleared
     - keep their events
   * - event ring
     - emptied on both sides
     - emptied on both sides
   * - ``STATUS.defaults_restored``
     - set
     - kept
   * - ``IRQ_ENABLE``
     - kept
     - cleared
   * - ``PROF_DATA0`` and ``PROF_DATA1``
     - kept (no reset)
     - kept (no reset)
   * - handshake between the clocks
     - a pending request is cancelled on both sides
     - a pending request is cancelled on both sides

A core reset thus returns the whole core configuration to its defaults and sets
a sticky status bit that tells software to program the profiles and the tick
again. An APB reset leaves the data path running with its configuration, and
the tick length and the profile rates stay consistent. When both resets are
asserted together, each side clears itself as above, and the core then
initializes while the APB side reports ``core_ready`` as 0.

No port accepts a transfer while the logic behind it is in reset. The port
behaviour during and after each reset is given in "Powassan-RL interface",
section "Resets at the ports".

The crossing data registers (profile data and address toward the core, read
data toward ``pclk``) have no reset and are loaded only while their handshake
is idle. A reset on one side therefore cannot change data that the other side
is sampling. The request and acknowledge flops are reset by the reset of their
side and by the reset of the other side seen through a synchronizer. A reset on
one side thus cancels a pending request on both sides, and no spurious request
follows.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay asserted for at least 40 ns, four ``pclk`` periods or 36
core cycles (40.32 ns). The figure comes from the slower clock, because a core
reset must also clear state on the ``pclk`` side before it ends.

Take a core reset alone. The core goes into reset at once, because its
synchronizer asserts asynchronously. Its flops clear at the next core edges,
and the reset fan-out registers that carry the synchronized reset to the four
partitions delay its assertion and its release alike and do not shorten it. The
``pclk`` side must see the same reset through a two-flop synchronizer and clear
the request flop of the handshake and the read pointers of the ring before the
core comes out of reset. Otherwise the core would restart against a stale
request or a stale read pointer. The worst case is:

.. list-table::
   :header-rows: 1

   * - step on the ``pclk`` side
     - time after ``rst_n`` falls
   * - ``rst_n`` fell just after a ``pclk`` edge, and the first synchronizer
       flop samples it at the next edge
     - 10 ns
   * - that sample went metastable and resolved to the old value, and the
       following edge takes it
     - 20 ns
   * - second synchronizer flop
     - 30 ns
   * - request flop and read pointers cleared by their synchronous reset
     - 40 ns

After 40 ns the ``pclk`` side is clean. The core leaves reset two core edges
after ``rst_n`` rises, and its synchronizers of the request and of the read
pointers, which were held at zero, then sample the cleared values.

An APB reset alone is the mirror image on the faster clock. The core sees it
within three core edges and clears its acknowledge flop and its write pointers
at the fourth (4.5 ns), while the APB side stays in reset until two ``pclk``
edges after ``presetn`` rises. So 40 ns is ample for an APB reset, and we keep
the one figure for both resets so that the tester and the testbench follow one
rule. In test mode, with the synchronizers bypassed, 40 ns is 20 test clock
periods.

Floorplan and clocking
----------------------

Partition
~~~~~~~~~

The first estimate of the partition outline is about 150 x 118 um (1.27:1,
within the specification's 1.3:1) at 52% utilization on M1 to M6. The nine
SRAMs take 5,686 um\ :sup:`2` (eight banks of 16.72 x 42.0 um and the 6.08 x
11.2 um profile SRAM), a third of the 17,700 um\ :sup:`2` outline. The outline
is set from the trial synthesis, whose figures are recorded in the table of
runs.

All pins are on the south edge on M5, which is vertical and lets the wires of
the spine enter straight. The partition has 303 signal pins (180 inputs and 123
outputs), about one per ten M5 tracks (48 nm pitch) along the edge. The two
lanes are mirror images, lane 0 in the west half and lane 1 in the east half.
The four banks of a lane stand in two columns of two, 84 um high, with their
pin edges (M4, on the left side of the macro in R0) facing the logic of the
lane between the columns. Lane 0's outer column at the west edge is MY and its
inner column R0. Lane 1's inner column is MY and its outer column at the east
edge R0, and the two inner columns stand back to back at the centre. The
profile SRAM sits between the lanes near the south edge. Channels in front of
the SRAM pins leave room for hold buffers.

The partition grid uses M1 and M2 rails with M5 and M6 straps, and its power
pins are its M6 straps.

Top
~~~

The top is 596.7 x 164.16 um (97,954 um\ :sup:`2`). The four partitions,
142.02 x 113.94 um each, stand in a row at the north with channels of at most
10 um, which takes 4 x 142.02 + 3 x 8.75 = 594.3 um of the width. Their origins sit on a 0.432 um grid, a multiple of both the site
width and the M5 track pitch, so that the partitions' M5 pins fall on the
top's tracks, and the channels come out at 8.75 um. The spine below them is about 48 um high, set by the event SRAMs (33.6
um high) and by the descriptor pins on the west edge. Those are 392 pins on M4
and M6 along the 48 um of the spine, one pin per 245 nm on each layer, or about
five M4 tracks. Verdict pins are on the east edge. The APB pins, with ``pclk``
and ``presetn``, are on the north edge and reach the spine through the channel
between partitions 1 and 2 and on M7 over the partitions. Scan, test, ``clk``
and ``rst_n`` are on the south edge. Signals route up to M7, and M8 and M9
carry power.

The two event SRAMs stand at the spine's centre, 22.8 um apart, with their pin
edges facing each other across the ring's merge and the APB read side. They
block M1 to M4 over 33.6 um of the spine's height, so the traffic between the
spine's west and east halves crosses them on M6, or on M2 and M4 in the bands
above and below them. The columns over each SRAM's width carry no cells, which
keeps those bands' tracks for that traffic (record "Top clock network,
test-mode hold and shift slots").

The top adds M7 straps to the partitions' grid, leaving most M7 tracks to
signals, and M8 and M9 straps under a bump array of 50 um pitch. The bumps
alternate VDD and VSS in a checkerboard. The nearest bumps of one rail are then
50 x sqrt(2) = 71 um apart, and the die holds 13 x 3 = 39 sites. The sources of
the IR analysis are the pad footprints of the bumps (16 um) on the M9 straps. A
grid-only drop estimate on the floorplan, at the estimated power, comes before
placement, and the M8 and M9 straps are widened first if it misses. The SRAM
models are typical-only, and the IR analysis takes the SRAM powers below, which
the specification fixes.

.. list-table:: SRAM power for the IR analysis
   :header-rows: 1

   * - SRAM
     - count
     - func
     - shift
   * - bank (``fakeram_256x64``)
     - 32
     - 1.5 mW each
     - 0.1 mW each
   * - profile (``fakeram_32x46``)
     - 4
     - 0.5 mW each
     - 0.1 mW each
   * - event (``fakeregfile_128x64``)
     - 2
     - 1.0 mW each
     - 0.1 mW each

Clocking
~~~~~~~~

``clk`` enters on the south edge at the centre of the die (298.6 um). One
root buffer beside the port (SLVT BUFx16f) drives three things: an H-shaped
trunk to the four partitions' gates, group 4's gate, and nothing else. The
partitions' gates (``u_group_gate0`` to ``u_group_gate3``, ICGx4) stand right
below the ``clk`` pins of their partitions at x = 67.2, 217.9, 368.7 and
519.5 um and drive only a short stub into them. Group 4's gate (ICGx8DC)
stands at the centre of the top's own clock pins, about 30 um from the
port, and drives the top's own tree. Every gate has a tie cell of its own
beside it for its test enable. The tree is built by the project's own
script at the tree stage and the clock builder of the tool is not used at
the top.

Clock budget
^^^^^^^^^^^^

The budget was first worked at SS on the placement's estimate, with clock
wires at the platform's clock figures (51.4 ohm and 0.145 fF per um). The
figures below are those of the tree stage of run t31 (record "Top clock
tree built to a budget"). The first routed run of this tree (run t32,
record "The new top tree routed") showed that estimate wrong in shape: the
extraction put the centre region about 50 ps after the edge regions at SS,
where the estimate saw them level, since the platform's figures make the
long repeater chains to the edges and the partitions slow and the centre's
short delay-chain nets, routed on M4 and above, take about 8 ps a stage
more than the estimate gives them. The tree stage therefore estimates clock
wires on M5, routes the tree globally and balances it again on the global
routes' parasitics, which showed the extraction's shape within about 10 ps
at the centre.

.. list-table:: Clock stages at SS, placement estimate
   :header-rows: 1

   * - stage
     - delay
   * - trunk or region buffer (SLVT BUFx16f) with 55 um of wire to the next one
     - 40 to 48 ps
   * - branch or leaf buffer (SLVT BUFx4 to BUFx12) with up to 16 registers or 6 buffers
     - 25 to 35 ps
   * - functional clock gate (SLVT ICGx2 to ICGx5) driving its registers or leaves
     - about 30 ps
   * - partition gate (ICGx4) and its stub
     - about 20 ps
   * - the partition's boundary registers behind its ``clk`` pin (mean, run p12)
     - 223.5 ps (140.5 ps at FF)

The partitions set the budget, since their insertion is fixed by their
view. The outer gates stand 232 um west and 221 um east of the port and 46
um north of it. The trunk runs from the root to a branch buffer midway
between each pair of gates (x = 142 and 443 um, 193 um away, with three
repeaters) and from there to each gate (75 um, one repeater), with no stage
driving more than 55 um. On run t31's estimate the gates saw the clock at
227 to 243 ps and the partitions' ``clk`` pins at 247 to 264 ps; on the
global routes of run t33 the ``clk`` pins stand at about 210 to 235 ps at
SS. The trunk is symmetric, so the four branches differ only by the
wires at their ends.

Group 4's clock pins stand in three regions along the spine, which the
script finds as gaps of more than 40 um between them:

.. list-table:: Group 4's regions
   :header-rows: 1

   * - region
     - contents
     - distance from group 4's gate
   * - west edge (x below 15 um)
     - the eight descriptor clock gates of 45 registers each and 87 other registers
     - about 290 um
   * - centre (x 200 to 400 um)
     - the lane counters, the event ring and the time base: 89 clock gates, about 3,300 registers, the event SRAMs' write clocks
     - 0 to 100 um
   * - east edge (x above 550 um)
     - the 168 egress registers
     - about 270 um
   * - one leaf at x = 79 um
     - two registers
     - about 220 um

Each region has a region buffer at its centre, fed from group 4's gate over
repeaters every 55 um. Below it the script builds the levels from the leaves
up. Registers are clustered into leaves of at most 16 within 20 um, each
driven by a leaf buffer at its centre. A functional gate with one cluster
drives its registers itself, and one with more drives leaf buffers of its
own. Each level then groups its loads by at most six within a span that
doubles from level to level (40, 80, 160 um), with a buffer at each group's
centre. A gate joins the level that matches its delay below, so a gate that
drives registers joins with the leaf buffers and one that drives leaves one
level higher. The centre region is four levels deep, the edge regions two.

Without delay, group 4's registers would see the clock at 258 to 420 ps
(median 284): the centre early and the west edge latest, about 290 um of
repeaters from the gate. Every clock end is therefore brought to the
latest partition's boundary registers. An end is a cell that drives
registers, at their mean arrival, or a partition's ``clk`` pin plus the
mean clock arrival of its boundary registers (those that a data input
reaches, or that reach a data output, through logic alone), which the
partition's abstract stage writes beside each view. The view's
``max_clock_tree_path`` is its latest register, 17 ps later at SS. Each
early end takes SLVT BUFx4 delay buffers of about 24 ps at SS and 14 ps at
FF, put as high in the tree as the ends below it allow. One kind of stage
can't bring an end to the target at both corners where the path above it
mixes wire and cell delay differently from the partitions' (the partitions'
ends scale by 1.49 from FF to SS, group 4's by about 1.58), so each end
takes the mean of the stages that the two corners ask for. Three rounds on
the estimate and two on the global routes, where a late end also gives back
stages of the rounds above, balance the 337 ends; on run t33's global
routes they stand at 459 to 485 ps at SS (10% to 90%, median 473, against
the partitions' 456) and 290 to 305 ps at FF (median 300, against 306).

Each buffer and functional gate starts at the smallest size and is sized up
while a load of its net sees more than 40 ps at SS on the estimate. The
trunk and region chains read up to 54 ps there.

.. list-table:: Budget against release 1.1 (run t30), SS
   :header-rows: 1

   * - figure
     - release 1.1
     - this tree (tree stage, estimate)
   * - mean register arrival of each branch
     - 786 to 809 ps
     - 484 to 505 ps (limit 600 ps; run t33's global routes: median 473 ps)
   * - clock path that a boundary path does not share (each side)
     - about 790 ps
     - about 485 ps
   * - 5% OCV on a boundary or port path (both sides), SS / FF
     - about 79 / 50 ps
     - about 49 / 31 ps
   * - clock cells of the top (buffers, gates and delay buffers)
     - about 2,700
     - about 790
   * - clock power on the same estimate (TT, default activity)
     - 9.3 mW (8.02 mW at sign-off)
     - 2.3 mW (limit 6.0 mW at sign-off)

The OCV on a path across a partition's boundary is 5% of the clock path
that its two registers do not share, on each side. Only the root buffer is
shared, so it falls with the depth, from about 790 ps to 485 ps a side. A
port path counts from the reference register nearest the mean arrival, and
the flow's timer derates both sides of it with no credit for the clock
path that the reference and the port's register share (run t32: a clock
reconvergence pessimism of 0.0 on a scan input path whose two registers
share 140 ps), so a port keeps about 10% of the insertion, as a boundary
path does. A scan hop inside group 4 shares its clock down to its region or
branch buffer and keeps 5 to 12 ps of OCV; a hop between regions shares it
only down to group 4's gate.

Hold repair in release 1.1 added 4,852 buffers at the tree stage and 3,097
in the hold ECO, by class about 31% on ports, 29% on scan hops, 20% on
gated branches and 14% on SRAM inputs (run t20). The ports and boundaries
lose about 30 ps of OCV at SS and 20 ps at FF, and a gated register now
shares its clock with its ungated neighbours down to the branch level. The
tree stage's repair of run t32 put in 3,500 hold buffers (2,179 on input
ports, 603 on scan hops, 483 on SRAM inputs, 1 on gated branches) and its
first hold ECO 631 more; run t33's tree stage 2,988.

Other clocks and pins of the tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The five select registers stand together beside the gate whose clock
arrives last and take their clock from that gate's trunk net. Register
``k`` drives gate ``k``'s enable, which the gate's latch takes while its
clock is low, so no register may launch before its gate's clock edge. With
all five on one net the rotation has no skew, and every enable launches at
or after its gate's clock edge and reaches it within the cycle.

``pclk`` enters on the north edge, takes a root buffer beside its port and
reaches the clock multiplexer ``rl_clock_mux`` through the channel between
partitions 1 and 2. A root buffer beside the multiplexer drives the APB
side's tree, built like group 4's. In test mode the multiplexer passes
group 4's clock: its test input joins group 4's tree on the net whose
arrival, with the multiplexer and the APB tree behind it, comes nearest the
target from below, so that the APB registers stand level with the core's.

The event SRAMs' write clocks are clock pins of group 4's leaves like any
register, and their read clocks pins of the APB tree. Every clock buffer
and gate is firm after the tree stage, so that hold repair places its
buffers round them.

The port budgets count from the mean clock arrival at the port registers.
The descriptor registers and the ``desc_ready`` and ``desc_time_now`` output
registers therefore stand fixed at the west edge, each in the row of its
pin, and the verdict output registers at the east edge.

After routing, release 1.1 (record "Release 1.1 from an empty build")
ran a clock ECO, a setup ECO, three hold ECO passes and a clock slew ECO on
sign-off's extraction. On the new tree the flow keeps two hold ECO passes,
the second with threshold swaps for setup, each on sign-off's timing of the
database before it; the clock, setup and clock slew ECOs and their clock
procedures are gone. Each hold pass also mends the clock nets whose loads
sign-off's extraction reads over 50 ps (the last pass 54 ps) at SS, by a
larger driver or by moving slow buffer loads near their driver at the
largest size, since neither the placement's estimate nor global routes
foretell a clock net's slew to within 20 ps (record "The APB port's mends
laid out").

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - one lane
     - 1 / (3 x 1.120 ns)
     - 297.62 Mpps
   * - one lane pair
     - 2 x 297.62 Mpps
     - 595.24 Mpps
   * - one 400GbE port at 64-byte packets
     - 400 Gb/s / ((64 + 20) x 8 bits), with 20 bytes of preamble and gap
     - 595.24 Mpps
   * - eight lanes
     - 8 x 297.62 Mpps
     - 2,380.95 Mpps
   * - four 400GbE ports (the 1.6 Tb/s card)
     - 4 x 595.24 Mpps
     - 2,380.95 Mpps

At this clock a lane pair carries one 400GbE port of minimum-size packets with
no margin. A lane must therefore take a descriptor in each of its slots when
``desc_valid`` and ``verdict_ready`` are held high. The testbench goal is
2,380.8 Mpps.

Latency
~~~~~~~

A verdict is at the east port in cycle ``9 + w``, counted from the handshake
cycle. Without contention the latency is therefore 9 to 11 cycles against the
specification's limit of 12. At full rate the ingress register is refilled in
the cycle in which it is sent, each descriptor waits ``w = 2``, and the latency
is 11. The spare cycle is what one spine stage between the ingress and the
partitions would cost.

Port paths
~~~~~~~~~~

The verdict output path has 1,120 - 728 - 34 = 358 ps from the clock for
clock-to-output, buffer and wire, after the 728 ps output delay and the 34 ps
setup uncertainty. The verdict output registers therefore stand at the east
edge, and ``verdict_ready`` drives only the enables of the output registers and
the FIFO. The floorplan fixes each lane's FIFO registers there, beside the
lane's verdict pins, since the placer otherwise pulls them towards the
partitions that feed them. A verdict from the west partition needs a full cycle to cross about
560 um of spine to the egress register.

The descriptor input path has 1,120 - 504 - 34 = 582 ps from the port to the
ingress registers at the west edge. From there a full cycle reaches the far
partition. ``desc_ready`` comes from a register at the west edge and has the
same 582 ps to the port.

The SRAMs are modelled at the typical corner only, with 218 ps from clock to
output and 50 ps setup, and the following figures are estimates. The decoder
path from the output of a bank to the corrected bucket register has 1,120 - 34
- 218 = 868 ps, less the setup of the register, for a 31-input XOR tree per
syndrome bit, the position decode and the correcting XOR. The address path from
the partition input register to the SRAM has 1,120 - 34 - 50 = 1,036 ps, less
the clock-to-output of the register, for the bank select and the address
multiplexer between packet, write-back, sweep and initialization.

Bucket loop
~~~~~~~~~~~

The new state of a bucket reaches the next packet of the lane three cycles
later, along decision register, forward multiplexer, refill 1, refill 2 and
back to the decision register. The loop equals the spacing of two packets of
one lane and cannot be deepened. Each of its three cycles has 1,120 ps less the
34 ps uncertainty and one register overhead.

.. list-table::
   :header-rows: 1

   * - stage
     - carries
   * - into refill 1
     - the three-way forward select, the 16-bit elapsed time with its half-wrap
       test, the first half of the 16 x 16 multiply, and both candidate rates
       (step and cut), each clamped to the class limits
   * - into refill 2
     - the product summed to 32 bits, the add to the 20-bit tokens and the
       clamp to the burst
   * - into the decision register
     - the debit compare, the subtraction, the history shift and count, and the
       final rate select by pass and cut

The candidate rates are computed from the old rate alongside the refill, so
only the final select waits for the debit compare.

Verdict FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The lanes cannot stall. Each accepted descriptor must therefore find a place at
the egress even when ``verdict_ready`` is held low. Each lane has a FIFO of 8
entries and the output register, 9 places, and starts with 9 credits. A credit
is taken when a descriptor is accepted and returned when its verdict leaves the
east port, and no verdict is dropped.

Nine credits also cover the credit loop at full rate. A descriptor accepted in
cycle 0 leaves as a verdict in cycle 11 at full rate. Its credit then returns
over the spine in ``r`` cycles, and ``desc_ready``, being registered, shows it
one cycle later. The loop is thus ``12 + r`` cycles. At one descriptor per
three cycles a lane needs ``(12 + r) / 3`` credits, rounded up, to avoid
waiting for one. The return takes two cycles (``r`` = 2), so the loop is 14
cycles and needs 5 credits. Nine credits cover a return of up to 15 cycles.

IR drop
~~~~~~~

The limit is 3% of the supply at 1.25 times the attack workload and at 1.25
times the worst shift window. Both limits are 3% / 1.25 = 2.4% at the nominal
workload, because static drop is linear in current. The drops of the two levels
add along the path from bump to cell, and the budget is split between them,
0.5% for the partition and 1.9% for the top. The shift window is the edge of
one group averaged over its 2 ns slot, taken from a shift run on the final
netlist. Because the SRAM powers are fixed figures rather than results of the
typical-only SRAM models, the IR results are estimates in that respect.

Scan
~~~~

There are 88 scan chains of at most 256 flops each, and no chain leaves its
group. Each partition has 16 chains and the top 24. A partition can thus hold
4,096 scan flops and the top 6,144, and about 10% of that is kept spare.
``scan_in`` and ``scan_out`` carry group ``k`` (partition ``k``) in bits
``16k+15:16k`` and the top in bits 87:64. A full chain loads in 256 x 10 ns =
2.56 us. Scan flops are swapped and stitched by an OpenDB script of the
project, and the scan outputs are gated by ``scan_en`` and stay constant in
func.

Size
~~~~

The design is planned at about 4 x 21,000 + 17,000 = 101,000 placed instances
and 4 x 9 + 2 = 38 SRAMs, with at most 25% SLVT cells. These are estimates
until the trial synthesis, whose figures are recorded in the table of runs.

The sizing parameter is ``LANES_PER_PARTITION`` in ``rl_pkg``. It is planned at
2. A value of 1 is accepted if the trial synthesis shows that two lanes do not
fit. It gives each partition one lane, the chip four, and the card half its
rate (1,190.48 Mpps). The partition is always instantiated without parameter
overrides, and the four copies are one GDS.

Verification plan
-----------------

The top-level testbench is self-checking and compares each verdict, counter,
event and register read with the Python reference model. It is written from
this specification and "Powassan-RL interface". Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - stimulus and checks
     - requirement covered
   * - ``attack``
     - all eight lanes with ``desc_valid`` and ``verdict_ready`` high, 64-byte
       packets that all violate, events enabled and the ring drained over APB,
       with exact loss counts
     - throughput (2,380.95 Mpps), activity for the attack IR analysis, event
       merge and ring
   * - ``mixed``
     - random buckets, classes, lengths and arrival times, with runs of one
       bucket in consecutive slots
     - bucket update, forwarding, verdict order, latency of at most 12 cycles
   * - ``errors``
     - single and double errors in bank words, on buckets that three
       back-to-back packets hit and on buckets only the sweep visits
     - SEC-DED, double-error default, counting each upset once
   * - ``resets``
     - each reset alone and both together at 40 ns, from random states, in
       mid-traffic, in each cycle of a profile write and of a counter snapshot,
       with an access in the first cycle after each reset
     - reset behaviour, crossing data, minimum reset length
   * - ``apb``
     - all registers and access rules, extreme profiles (each field at its
       minimum and maximum), snapshots and event pops
     - register map, profile widening and clamps, APB protocol
   * - ``backpressure``
     - ``verdict_ready`` random and held low for long stretches
     - credits, FIFO depth, no lost or reordered verdict, ``desc_ready``
   * - ``time``
     - ``TICK`` settings, wrap of ``now``, stamps lagging ``desc_time_now`` by
       up to 8,192 ticks with the sweep active, quarter-wrap writes
     - time base, elapsed-time rule, refresh sweep, queueing bound
   * - ``shift``
     - ``test_mode`` and ``scan_en`` sequences on the RTL
     - group sequencer, group gate enables, ``pclk`` multiplexer, reset bypass,
       constant scan outputs in func
   * - ``stagger``
     - traffic on all lanes with ``scan_en`` high outside test mode, then in
       shift (RTL flops load D, so the staggered group clocks move the data
       path) and in capture, then back to function; the ports sampled at
       every falling edge
     - each group's registers move only on the edges that clock that group
       (group 4 at the ports, the partitions through their lanes' verdicts);
       run outside sign-off's bench list, since it assumes flops that load D
       in shift
   * - ``model_cases``
     - the case files of the reference model and the worked examples of this
       specification
     - SEC-DED, update and sweep rules against the model

Beyond the testbench the following are run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it covers
   * - reference model tests
     - the tests of the model, including all worked examples here and the
       queued-packet case of section "Refresh sweep"
   * - four-state check
     - a short Icarus simulation in which no control output (``desc_ready``,
       ``verdict_valid``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``) is
       unknown after reset
   * - shift simulation
     - all chains of the final netlist shifted with the stagger timing, each
       chain once per 10 ns
   * - flat timing
     - timing across the partition boundary with the partition netlists in the
       top, in func, shift and capture
   * - floorplan check
     - in CI, utilization, keep-outs, pin sides and layers, macro orientation,
       chains and routing layers against their targets
   * - ``signoff`` at both levels
     - the testbench on RTL and netlists, coverage, mutants, equivalence, clock
       crossings, setup and hold at the slow and fast corners in all modes,
       port budgets, IR in func and shift, DRC and LVS

RTL freeze
----------

The RTL is frozen at commit ``086d665``, the last change to ``rtl/``. The
partition's routed and signed-off runs and the top's clock tree and routing
runs that followed called for changes to the flow and the constraints only. A
later RTL change needs a reason from a report, a review finding or a failing
test, and goes through the same function checks and a new implementation run
of both levels.
