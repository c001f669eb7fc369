Degu-CHN ports and registers
============================

``degu_chn`` meets the chip through four lane ports, an AHB-Lite slave port for its registers,
an AXI4-Stream master port without TREADY for the channel samples, the alignment strobe and the
scan ports. ``chn_part`` is listed as well, because integration and the partition-level testbench
see its pins. Data formats, arithmetic and the alignment timing are in the plan, and the tables
below refer to its sections by name.

Top ports
---------

.. list-table:: ``degu_chn`` ports
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - port
     - dir
     - width
     - clock
     - function, value in reset
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low (see the plan, Resets)
   * - ``laneN_clk`` (N = 0 to 3)
     - in
     - 1
     -
     - lane N word clock, core/4 in frequency, any phase
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - lane N reset, active low
   * - ``laneN_rx_data``
     - in
     - 64
     - ``laneN_clk``
     - block payload from the PHY, bit 0 first in serial order. Ignored while lane N's lane
       side is in reset.
   * - ``laneN_rx_sync``
     - in
     - 2
     - ``laneN_clk``
     - sync header of the same block
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 500 MHz, asynchronous to the others
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, deasserted synchronously to ``hclk``
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - ``hclk``
     - AHB-Lite
   * - ``haddr``
     - in
     - 32
     - ``hclk``
     - bits 15:0 decoded, bits 31:16 ignored
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - AHB-Lite
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - only 3'b010 (word) is accepted
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - ignored
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data, valid in the last cycle of an OKAY read, not specified otherwise
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - 1 in reset
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 in reset
   * - ``align_strobe``
     - in
     - 1
     - ``core_clk``
     - alignment reference, a pulse of one or more cycles. Counted once per arm, ignored
       in every state of the alignment controller but ``ARMED`` and in core reset. A strobe
       already high when ``ARMED`` is entered is counted then, so for a fixed latency the strobe
       rises only after ``STATUS.ARMED`` reads 1.
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - two channel samples (plan, Merge), not specified while ``tvalid`` is 0
   * - ``m_axis_tuser``
     - out
     - 8
     - ``core_clk``
     - channel number of the low sample, k or 128 + k, not specified while ``tvalid`` is 0
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - one beat, 0 in core reset
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a frame (odd beat of channel 63), 0 while ``m_axis_tvalid`` is 0
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 19
     -
     - chain inputs (plan, Scan)
   * - ``scan_out``
     - out
     - 19
     -
     - chain outputs, meaningful only in ``shift``

The output stream has no TREADY, so the sink must take a beat in every cycle in which
``m_axis_tvalid`` is 1. Inside a window the beats are back to back, 128 per frame.
``m_axis_tvalid`` is 1 only for beats of kept frames (plan, Readout window). It falls at once when
the top leaves ``ALIGNED``, so a frame can end without ``tlast`` only then, and the sink discards
such a frame. A beat pair cut there loses its odd beat. No beat is valid outside a window, and no
frame that entered the datapath before an arm is ever sent.

Partition ports
---------------

Every core-side input of ``chn_part`` comes from a register in the top beside the partition's
pins, and the partition registers it again at its east edge (``dp_run`` goes straight into the
gate-enable flop). Every output is driven from a flop at the east edge. The lane pins are on the
west edge, and every other pin, the scan ports included, is on the east edge.

.. list-table:: ``chn_part`` ports
   :header-rows: 1
   :widths: 20 6 7 67

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``lane_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``lane_rst_n``
     - in
     - 1
     - raw resets, asynchronous, active low
   * - ``lane_data``
     - in
     - 64
     - ``lane_clk``, from the top's lane port register
   * - ``lane_sync``
     - in
     - 2
     - ``lane_clk``, from the top's lane port register
   * - ``align_count``
     - in
     - 10
     - copy of the alignment count
   * - ``align_release``
     - in
     - 10
     - copy of ``ALIGN_RELEASE``
   * - ``realign_req``
     - in
     - 1
     - four-phase realign request
   * - ``dp_run``
     - in
     - 1
     - samples enter the datapath (window open, flush included), aligned with the bundle
   * - ``coef_word``
     - in
     - 64
     - four 16-bit taps of one branch, not specified for frames that do not run
   * - ``coef_valid``
     - in
     - 1
     - 1 in the first cycle of each sample slot while the top is ``ALIGNED``, else 0
   * - ``coef_first``
     - in
     - 1
     - with ``coef_valid``, branch 0
   * - ``coef_keep``
     - in
     - 1
     - with ``coef_valid``, the sample's frame is emitted
   * - ``eq_wr_en``
     - in
     - 1
     - one-cycle write strobe into the equalizer SRAM
   * - ``eq_wr_addr``
     - in
     - 7
     - bit 6 bank, bits 5:0 channel
   * - ``eq_wr_data``
     - in
     - 64
     - {b_im, b_re, a_im, a_re}, a_re in 15:0
   * - ``eq_bank``
     - in
     - 1
     - requested equalizer bank
   * - ``out_valid``
     - out
     - 1
     - one equalized sample of a kept frame (first cycle of a slot), 0 in core reset
   * - ``out_last``
     - out
     - 1
     - with ``out_valid``, channel 63
   * - ``out_channel``
     - out
     - 6
     - with ``out_valid``, channel k
   * - ``out_data``
     - out
     - 32
     - with ``out_valid``, I in 15:0, Q in 31:16
   * - ``tap_valid``
     - out
     - 1
     - one popped word, once every 4 cycles while released, 0 in read-side reset
   * - ``tap_word``
     - out
     - 64
     - with ``tap_valid``, the popped word in lane word layout, containers sign extended
   * - ``link_up``
     - out
     - 1
     - block lock, synchronized to the core clock
   * - ``lane_fault``
     - out
     - 1
     - sticky lane error since the last realign, or read side in reset
   * - ``realign_ack``
     - out
     - 1
     - four-phase acknowledge, 1 only once both pointers are clear
   * - ``arrival_valid``
     - out
     - 1
     - the marker has been seen at the head since the last realign
   * - ``arrival``
     - out
     - 10
     - count copy in the cycle the marker was first seen
   * - ``aligned``
     - out
     - 1
     - released with the marker at the head, and no lane error since
   * - ``release_seen``
     - out
     - 1
     - the release compare has happened since the last realign
   * - ``eq_bank_active``
     - out
     - 1
     - equalizer bank in use, 0 after core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chain 0 on ``lane_clk``, chains 1 to 3 on ``core_clk``

The fixed times of these pins relative to T_REL (release compare, status valid, first pop,
bundle schedule, first output) are given in the plan's table of fixed timings.
The realign handshake is four-phase. The partition raises ``realign_ack`` after it has seen
``realign_req`` and its lane side has acknowledged, and lowers it after ``realign_req`` has fallen
and its lane side has dropped its acknowledge.

AHB-Lite port
-------------

A transfer is taken in a cycle with ``hsel`` and ``hready`` at 1 and ``htrans[1]`` at 1 (NONSEQ or
SEQ). IDLE and BUSY transfers get a zero-wait OKAY response, and so does every cycle without a
transfer. A burst is treated as a series of single transfers. Decoding uses ``haddr[15:0]``, so
the register map repeats every 64 KiB.

Only word accesses are accepted. A transfer gets an ERROR response when

* ``hsize`` is not 3'b010, or ``haddr[1:0]`` is not 0,
* the address is not mapped (every gap in the map below),
* it writes a read-only register or reads a write-only one,
* it goes to a core-side address while ``HSTATUS.CORE_RESET`` is 1,
* a core reset meets it before the core has executed it,
* it reads a capture buffer that is recording.

The first three cases, and a core-side access that starts while ``HSTATUS.CORE_RESET`` is 1, are
decided in the hclk domain in the address phase, and the ERROR follows with no wait states. A
core reset that meets an access whose write data is still being taken, or whose request has not
yet been raised, ends it with ERROR from the hclk side. Once the request is raised, only the core
answers: a refused capture read, and a request that the core sees while it is in reset, end the
wait states with ERROR. ERROR is always the two-cycle response, ``hreadyout`` = 0 with ``hresp`` = 1
and then ``hreadyout`` = 1 with ``hresp`` = 1.

A core-side access that ends with ERROR has had no effect. One that ends with OKAY has taken
effect exactly once, unless a core reset meets it, which may then undo the effect as it undoes
the settings (``HSTATUS.CORE_RESET`` shows that reset). This holds for a core reset of any length
at any point of an access, and for the first access after each reset. It covers every effect in
the top's core reset domain: the settings, the commands, the prototype coefficient store and the
capture buffers. The one exception is a high ``EQ_COEF`` write, which lands in a partition (see
Requests that meet).

From release 1.3, software can check a whole sequence of writes at once. It clears
``HSTATUS.CORE_RESET_SEEN`` by writing 1 to ``HSTATUS`` bit 1 before the sequence and reads
``HSTATUS`` after it. If bit 1 reads 1, a core reset (or ``hresetn``) came in between and may have
undone some of the writes, so software waits for ``CORE_RESET`` to read 0, clears the bit again
and repeats the sequence. Note that bit 0 rises a few hclk cycles after the core reset asserts, so
a reset that starts less than that delay before the read shows only in a later read. Releases 1.0
to 1.2 have no such bit. There, software that must know whether a core reset met an access that
ended with OKAY reads a setting back, since every setting then holds its reset value.

The hclk registers answer with no wait states. Write data is taken in the data phase, and a read
of ``SCRATCH`` right after a write to it returns the new value. Every other mapped address is a
core-side register. Its address and write data are held in the hclk domain from the moment its
request is raised, a four-phase request crosses into the core, and ``hreadyout`` stays 0 until
the acknowledge has crossed back. The write data are taken at that launch, so a master holds
``hwdata`` through the wait states, as AHB-Lite requires. The
number of wait states is not fixed, and a testbench must accept any count. It is made of two
synchronizer passes, the core's own action (one cycle for a setting, a free SRAM cycle for a
coefficient or capture access, the time until a swap takes effect for a swap command) and, for a
core-side access that follows another at once, the return of the previous acknowledge to 0. A
swap command waits about one frame while frames run.

The core executes a request only after its previous acknowledge has fallen, and a request withdrawn
by ``hresetn`` is abandoned. The core's copy of the request, its read data, the acknowledge and its
error bit are not reset by a core reset, so an access that the core acknowledged before the reset
still ends with its own response and data. A request that the core sees while it is in reset and has
not acknowledged is answered there with ERROR, because nothing of it can take effect any more: a
setting, command, grant or staged half that meets the first reset cycle is not taken. A ``FIR_COEF``
word is acknowledged in the cycle its SRAM write is granted, since the write then happens whatever
follows. After ``hresetn`` the hclk end raises no new request until the acknowledge has been low for
7 hclk cycles, so a core-side access right after ``hresetn`` has about 10 wait states at 500 MHz (an
11-cycle data phase). The hclk registers run on a clock gate that opens for a ``SCRATCH`` write, for
taking a core-side access's address and then its write data, and in reset.

During ``hresetn`` the port ignores the bus and drives ``hreadyout`` = 1 and ``hresp`` = 0. A
transfer may start in the first cycle after ``hresetn`` rises. The core-side settings live in the
core domain and keep their values through ``hresetn``.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 14 34

   * - offset
     - name
     - access
     - reset
     - domain
   * - 0x000
     - ``ID``
     - RO
     - 0x4445_4755
     - hclk, no wait states
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0x0000_0000
     - hclk, no wait states
   * - 0x008
     - ``HSTATUS``
     - RW (RO before 1.3)
     - see below
     - hclk, no wait states
   * - 0x100
     - ``CTRL``
     - RW
     - 0x0000_0000
     - core
   * - 0x104
     - ``CMD``
     - WO
     -
     - core
   * - 0x108
     - ``STATUS``
     - RO
     - see below
     - core
   * - 0x10C
     - ``ALIGN_RELEASE``
     - RW
     - 0x0000_0040 (64)
     - core
   * - 0x110 + 4n
     - ``ALIGN_ARRIVALn``, n = 0 to 3
     - RO
     - 0x0000_0000
     - core
   * - 0x120
     - ``CAP_CFG``
     - RW
     - 0x0000_0000
     - core
   * - 0x124
     - ``CAP_COUNT``
     - RO
     - 0x0000_0000
     - core
   * - 0x1000 + 8b
     - ``FIR_COEF`` b low, b = 0 to 63
     - RW
     - SRAM, not reset
     - core
   * - 0x1004 + 8b
     - ``FIR_COEF`` b high
     - RW
     - SRAM, not reset
     - core
   * - 0x2000 + 0x200p + 8k
     - ``EQ_COEF`` p k low, p = 0 to 3, k = 0 to 63
     - WO
     -
     - core
   * - 0x2004 + 0x200p + 8k
     - ``EQ_COEF`` p k high
     - WO
     -
     - core
   * - 0x4000 + 8w
     - ``CAP0`` word w low, w = 0 to 255
     - RO
     - SRAM, not reset
     - core
   * - 0x4004 + 8w
     - ``CAP0`` word w high
     - RO
     - SRAM, not reset
     - core
   * - 0x4800 + 8w
     - ``CAP1`` word w low
     - RO
     - SRAM, not reset
     - core
   * - 0x4804 + 8w
     - ``CAP1`` word w high
     - RO
     - SRAM, not reset
     - core

Bits not listed below read as 0 and ignore writes. Reset values of core registers are those after
``core_rst_n``. ``hresetn`` resets only the hclk registers.

``ID`` reads 0x4445_4755 ("DEGU" in ASCII). ``SCRATCH`` holds any value and has no other effect.

.. list-table:: ``HSTATUS``
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - field
     - meaning
   * - 0
     - ``CORE_RESET``
     - 1 while the core logic is in reset, as seen in the hclk domain. Read only.
   * - 1
     - ``CORE_RESET_SEEN``
     - 1 once ``CORE_RESET`` has been 1 or ``hresetn`` has been asserted since the bit was last
       cleared. Writing 1 clears it. Release 1.3 only, 0 in releases 1.0 to 1.2.

``CORE_RESET`` follows the core reset through a synchronizer. It rises a few hclk cycles after the
core reset asserts. In the core domain it stays 1 for 7 core cycles after the core reset ends, and
the synchronizer adds its delay, so the hclk side sees even a core reset of 9 core cycles (8 ns),
shorter than the 14.2 ns that a core reset must last (integration notes, Reset ordering). This holds
for any hclk period up to 8 ns less the synchronizer's window. The bit is not sticky. A core-side
access is served from the first hclk cycle in which it reads 0.

``CORE_RESET_SEEN`` is the sticky record of bit 0, added in release 1.3. It is set in every hclk
cycle in which ``CORE_RESET`` is 1, and also while ``hresetn`` is asserted, because a core reset
can pass unseen while the hclk side is in reset. It therefore reads 1 after every ``hresetn``. The
flag is set one hclk cycle after ``CORE_RESET`` rises, so a cleared flag can read 0 next to
``CORE_RESET`` = 1 when the read's address phase falls in the first cycle of bit 0 at 1. A word
write to ``HSTATUS`` with bit 1 at 1 clears the flag, and one with bit 1 at 0 leaves it alone.
Bit 0 ignores the write. In release 1.3 a word write to ``HSTATUS`` gets a zero-wait OKAY and has
no other effect, while in releases 1.0 to 1.2 it gets ERROR. A write that is not a word access
gets ERROR in every release. Unlike ``SCRATCH``, ``HSTATUS`` does not pass write data on to a read
that follows at once. Its read data are taken in the address phase, so a read that follows a
clearing write with no idle cycle between them still returns bit 1 as it was, and a read one cycle
later returns the cleared bit.

.. list-table:: ``CTRL`` and ``CMD``
   :header-rows: 1
   :widths: 14 6 20 60

   * - register
     - bit
     - field
     - effect
   * - ``CTRL``
     - 0
     - ``WINDOW``
     - requested readout window. Acted on at input frame boundaries while ``ALIGNED``. Hardware
       never changes it, so a window still requested after an arm opens again at the first
       boundary after the next alignment.
   * - ``CMD``
     - 0
     - ``ARM``
     - starts the alignment sequence (plan, Alignment and release). Completes at once.
   * - ``CMD``
     - 1
     - ``FIR_SWAP``
     - swaps the FIR banks. Completes once the swap has taken effect.
   * - ``CMD``
     - 2
     - ``EQ_SWAP``
     - swaps the equalizer banks of all four partitions. Completes once all four use the new
       bank.
   * - ``CMD``
     - 3
     - ``CAP0_TRIG``
     - starts capture buffer 0 unless it records. Completes once the capture control has taken
       it.
   * - ``CMD``
     - 4
     - ``CAP1_TRIG``
     - the same for buffer 1

A bit written as 0 does nothing. Several bits may be set in one write, and the write completes
when the last of its actions has completed.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 20 70

   * - bits
     - field
     - meaning
   * - 0
     - ``ARMED``
     - 1 from the end of the realign handshake until the release check (states ``ARMED``,
       ``WAIT_RELEASE``, ``CHECK``)
   * - 1
     - ``REALIGNING``
     - 1 during the realign handshake
   * - 2
     - ``ALIGNED``
     - 1 while all four lanes are aligned
   * - 3
     - ``WINDOW_ACTIVE``
     - the readout window is open
   * - 4
     - ``DP_RUN``
     - samples enter the datapath (window open, flush included)
   * - 11:8
     - ``LINK_UP``
     - block lock of lanes 3 to 0
   * - 15:12
     - ``LANE_FAULT``
     - one bit per lane, set for the lanes with a lane error or link loss in the cycle the top
       left ``ALIGNED``. Later faults are not added. Sticky until the next arm.
   * - 19:16
     - ``ALIGN_LATE``
     - partition not aligned at the release check (late marker, or a lane error before the
       release), or not aligned when the count saturated before the release. Sticky until the
       next arm.
   * - 20
     - ``FIR_BANK``
     - active FIR bank
   * - 21
     - ``EQ_BANK``
     - requested equalizer bank, which all four partitions use once ``EQ_SWAP`` has completed
   * - 24, 25
     - ``CAP0_BUSY``, ``CAP1_BUSY``
     - buffer records
   * - 26, 27
     - ``CAP0_DONE``, ``CAP1_DONE``
     - buffer has stopped since its last start

After a core reset every ``STATUS`` field is 0 except ``LINK_UP``, which shows the lanes.

``ALIGN_RELEASE`` bits 9:0 hold R, the count at which every partition releases. The setting must
lie in 1 to 1022. A written 0 is stored as 1 and a written 1023 as 1022, because the count rests
at 1023 before a strobe. A change is used at the next release compare.

``ALIGN_ARRIVALn`` bits 9:0 hold partition n's ``arrival`` and bit 31 its ``arrival_valid``. An arm
clears bit 31. A marker recorded before the strobe reads the count at that time, which is 1023
unless a strobe came within the last 1023 cycles. A late partition records its marker when it
reaches the head after the release compare, so its reading lies above ``ALIGN_RELEASE`` (release
1.4 on; releases 1.0 to 1.3 record no late marker). Bits 9:0 are not specified while bit 31 is 0.

``CAP_CFG`` holds ``CAP0_PART`` (bits 1:0, the partition that buffer 0 records), ``CAP0_AUTO``
(bit 4), ``CAP1_MODE`` (bit 8, 1 = one channel), ``CAP1_AUTO`` (bit 12) and ``CAP1_CHANNEL``
(bits 23:16, compared with ``tuser``, so 0 to 63 selects a channel of feedlines 0 and 1 and 128 to
191 one of feedlines 2 and 3). ``CAP_COUNT`` bits 8:0 and 24:16 hold the words stored in buffers 0
and 1, 0 to 256. A start clears its count.

Coefficient and capture regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 64-bit coefficient is written in two word writes. The low half is staged, and the high half
stores {high, staged low} into the loading bank. There is one staging register for the FIR region
and one for the equalizer region, shared by all addresses in the region, and a high write uses
whatever was staged last in its region. The staging registers are not reset and keep their value
through ``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - behaviour
   * - ``FIR_COEF`` b low
     - A write stages taps 1 and 0 (tap 0 in bits 15:0). A read returns bits 31:0 of branch b in
       the loading bank.
   * - ``FIR_COEF`` b high
     - A write stores taps 3 and 2 with the staged half as branch b of the loading bank. A read
       returns bits 63:32 of branch b in the loading bank.
   * - ``EQ_COEF`` p k low
     - A write stages a_im (bits 31:16) and a_re (bits 15:0).
   * - ``EQ_COEF`` p k high
     - A write stores b_im (bits 31:16) and b_re (bits 15:0) with the staged half as channel k of
       partition p's loading bank.
   * - ``CAP0``, ``CAP1`` word w
     - A read returns bits 31:0 (low) or 63:32 (high) of word w. For buffer 1 that is
       ``tdata[31:0]`` or ``tdata[63:32]``. Words at or above ``CAP_COUNT`` hold older contents,
       or words of a capture that a core reset stopped.

Requests that meet
------------------

The AHB port serves one transfer at a time and holds the bus while a core-side access waits, so
two register requests never overlap. The table lists every place where a register request, a
hardware event or a reset can meet another on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - broadcast read and a ``FIR_COEF`` access, one SRAM port
     - The access takes the free cycle of the sample slot. Both complete, and the broadcast never
       waits.
   * - equalizer read and an ``EQ_COEF`` write, one SRAM port
     - A write strobe on a read cycle is held one cycle. Both complete. Two strobes must be at
       least two cycles apart, which the register handshake always gives.
   * - ``FIR_SWAP`` or ``EQ_SWAP``, then a coefficient write
     - The swap command completes only after the swap, so the write goes to the new loading bank.
       A write before the command goes to the set that becomes active.
   * - swap with no frames running (before the first alignment, or with the window closed and,
       for ``EQ_SWAP``, the last frame drained)
     - takes effect at once and completes
   * - capture recording and an AHB read of the same buffer
     - ERROR. A read of the other buffer is served.
   * - capture start and a read of the same buffer in one core cycle
     - The read is served with the word as stored before the capture.
   * - trigger or automatic start while the buffer records
     - ignored. A trigger command completes with OKAY and ``DONE`` stays 0.
   * - trigger and an automatic start in one cycle
     - one capture starts
   * - ``CAP_CFG`` write while a buffer records
     - The order is free. The new setting applies from the next word stored or from the next
       start, so software changes it only while ``BUSY`` is 0.
   * - ``align_strobe`` and ``CMD.ARM`` in one core cycle
     - The arm wins and the sequence starts again. Whether the count was cleared does not matter,
       because the next accepted strobe clears it.
   * - ``CMD.ARM`` during the realign handshake
     - ignored, the handshake runs on, and the command completes with OKAY
   * - ``align_strobe`` in any state but ``ARMED``, or a strobe of several cycles
     - ignored, or counted once
   * - ``CTRL.WINDOW`` write and an input frame boundary in one cycle
     - The order is free. The window opens or closes at this boundary or the next.
   * - window opening and an alignment loss in one cycle
     - The loss wins. The window stays closed and no beat is sent.
   * - ``CMD.ARM`` while the window is open
     - The window closes and ``m_axis_tvalid`` falls at once. The frames in flight are never
       sent.
   * - ``ALIGN_RELEASE`` write between the strobe and the release
     - The order is free. The compare uses the old or the new value, so R is set before the arm.
   * - ``ALIGN_ARRIVALn`` read while the marker is recorded
     - The order is free. The read returns valid = 0 or the final count, never a mix.
   * - core-side access and a core reset
     - ERROR if ``HSTATUS.CORE_RESET`` is 1 when the access starts, or if the core is in reset
       when it sees the request and has not yet acknowledged it. Such an access has had no
       effect. An access acknowledged before the reset completes with OKAY, also while
       ``HSTATUS.CORE_RESET`` is 1, and the reset may then undo its effect. A request that reaches
       the core only after the reset is executed and completes with OKAY.
   * - ``HSTATUS`` write clearing ``CORE_RESET_SEEN`` while ``CORE_RESET`` is 1 (release 1.3)
     - The set wins. The write completes with OKAY and the bit stays 1.
   * - high ``EQ_COEF`` write and a core reset
     - The word may or may not be stored, whatever the response. The partition's core reset is
       released by its own synchronizer, a cycle apart from the top's, and the partition writes
       the word two or three cycles after the top acknowledges it. Software writes the equalizer
       coefficients again after every core reset.
   * - core-side access and ``hresetn``
     - The access is abandoned. Whether a write takes effect is free, and software repeats it.
       A request is never executed twice. An abandoned ``FIR_SWAP`` is dropped unless the swap
       had already happened, and an ``EQ_SWAP`` may already have changed ``STATUS.EQ_BANK``, so
       software reads ``STATUS`` and repeats a swap only if its bank has not changed.
   * - ``CMD`` with a trigger and a swap, and a core reset while the swap waits
     - ERROR. The capture that the trigger started stops, and ``CAP_COUNT`` and ``DONE`` clear.
       The words that it stored before the reset lie at or above the new count, where a buffer
       holds older contents.
   * - lane reset and the realign handshake
     - The handshake waits until the lane reset has ended, then completes.
   * - lane reset, lock loss or lane error while ``ALIGNED``
     - ``FAILED``, ``LANE_FAULT[n]`` set, window closed, ``m_axis_tvalid`` 0 at most 16 core
       cycles after the lane port register takes the faulty block, or after the lane reset
       asserts
   * - marker before the strobe
     - It is written and recorded with the count at that time (1023 while the count rests). The
       partition aligns if its buffer has not filled by the release, and otherwise reports an
       overflow and fails the check.
