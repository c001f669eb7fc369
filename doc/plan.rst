Degu-CHN specification
======================

Degu-CHN is the readout receiver for four feedlines of a superconducting qubit array. Each
feedline arrives as one 64b/66b lane from a PHY outside the block. Degu-CHN deskews the four
lanes, splits each feedline's 562.5 MS/s complex stream into 64 channels with a critically
sampled polyphase filter bank, removes the leakage of every channel into its two neighbours, and
sends the four feedlines out together on one AXI4-Stream port. It is built in ASAP7 for a
1.125 GHz core clock at the slow corner (SS, 0.63 V, 100 C).

The channelizer (commutator, polyphase FIR with reloadable coefficients, pipelined FFT) and the
capture buffers follow "Highly-Multiplexed Superconducting Detector Readout: Approachable
High-Speed FPGA Design" (section Implementation). Its section Timing Considerations reports that
eliminating resets wherever possible helped timing, and that a separate interconnect for each
clock domain reduced the internal clock-domain crossings. We take both points. The datapath
registers have no reset, and ``hclk`` serves only the register port, so every setting lives in the
core domain and reaches it through one handshake.

Data flow
---------

The top is ``degu_chn``. It holds four copies of the channel partition ``chn_part``
(``u_part0`` to ``u_part3``), which is hardened once and placed four times, and the logic that
the partitions share. Inside a partition the data flows through these units::

    lane_rx -> elastic_buf -> pfb_fir -> fft64 -> frame_reorder -> leak_eq -> output stage
     (lane)    (lane|core)    (core)     (core)      (core)          (core)      (core)

.. list-table:: Units
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - clock
     - job
   * - ``lane_rx``
     - lane
     - registers the 66-bit block, runs block lock, finds the alignment marker, descrambles
   * - ``elastic_buf``
     - lane, core
     - eight entries written on the lane clock, read on the core clock, releases itself at the
       alignment point
   * - ``pfb_fir``
     - core
     - commutator and 64-branch polyphase FIR, ``TAPS`` taps per branch
   * - ``fft64``
     - core
     - 64-point radix-2^2 single-path delay feedback FFT
   * - ``frame_reorder``
     - core
     - bit-reversed to natural order, double buffered
   * - ``leak_eq``
     - core
     - subtracts the leakage from the two neighbouring channels
   * - ``ahb_regs``
     - hclk
     - AHB-Lite slave, the hclk registers and the hclk end of the register handshake
   * - ``core_regs``
     - core
     - core end of the register handshake and the core-side settings
   * - ``coef_store``
     - core
     - prototype coefficients, two banks, broadcast to the four partitions
   * - ``align_ctrl``
     - core
     - alignment count, alignment sequence and readout window
   * - ``out_merge``
     - core
     - packs the four partitions' samples into the output stream
   * - ``capture``
     - core
     - two capture buffers and their control
   * - ``lane_port``
     - lane
     - one register per lane at the west edge

A lane delivers one 64-bit word per lane cycle, two complex samples, so each partition takes
one sample every two core cycles. We call these two cycles a sample slot. A frame is 64 samples,
128 core cycles. The lane clocks are exactly one quarter of the core clock because the far-end
transmitters are frequency locked to the core PLL's reference, but their phase is unknown and
drifts. The elastic buffer therefore needs no rate compensation, and an over- or underflow is a
lane error.

In normal operation software first loads the prototype coefficients and the equalizer
coefficients and swaps them into use. It then arms the alignment controller. The next
``align_strobe`` clears the alignment count, the far ends send one alignment marker each, and
every partition releases its elastic buffer at the same count. From then on all four partitions
run sample for sample in step. When software opens the readout window, the datapath clocks start
at the next frame boundary, ``TAPS - 1`` frames flush the FIR history, and equalized frames
leave on the output port, one beat per core cycle. Closing the window stops the input at a frame
boundary, and the frames in flight still leave before the datapath clock stops.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 18 18 17 32

   * - clock
     - top port
     - partition port
     - period
     - serves
   * - core
     - ``core_clk``
     - ``core_clk``
     - 888.89 ps
     - datapath, read sides, alignment, broadcast, merge, capture
   * - lane N
     - ``laneN_clk``
     - ``lane_clk``
     - 3555.56 ps
     - lane port register, lane receiver, elastic-buffer write side
   * - AHB
     - ``hclk``
     - none
     - 2000 ps
     - AHB-Lite slave and hclk registers

No clock is divided inside the design. The two-cycle sample rhythm travels with the data as a
valid bit in the first cycle of each slot. The block has two modes: ``func`` (``test_mode`` = 0,
``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1, every clock at 100 MHz).

Data formats and widths
-----------------------

A lane word, after descrambling, holds two complex samples with sample 0 the earlier one. Each
component is a 12-bit two's complement value in a 16-bit container.

.. list-table:: Lane word
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - note
   * - 11:0
     - s0.I
     -
   * - 15:12
     - sign extension
     - ignored on receive, never checked
   * - 27:16
     - s0.Q
     -
   * - 31:28
     - sign extension
     - ignored
   * - 43:32
     - s1.I
     -
   * - 47:44
     - sign extension
     - ignored
   * - 59:48
     - s1.Q
     -
   * - 63:60
     - sign extension
     - ignored

The sync header ``laneN_rx_sync[1:0]`` is 2'b01 for a data block and 2'b10 for a control block.
The values 2'b00 and 2'b11 are invalid headers. The alignment marker is a control block whose
64-bit payload equals ``MARKER`` = 64'h5A96_C30F_E1D2_B44B. It is sent unscrambled.

The elastic buffer stores the 48 value bits of a word and a tag bit, which is 1 for the marker
entry. The buffer tap (``tap_word``, which capture buffer 0 records) rebuilds the 64-bit lane
word layout with every container properly sign extended, so a captured word never repeats
whatever the far end sent in the extension bits.

.. list-table:: Widths along the datapath (per component, I and Q alike)
   :header-rows: 1
   :widths: 40 15 45

   * - point
     - bits
     - container
   * - lane sample, FIR input
     - 12
     - 16-bit container in the lane word, 24 bits {Q, I} per sample inside
   * - FIR coefficient tap
     - 16
     - four taps in one 64-bit word
   * - FIR output, FFT input
     - 22
     -
   * - FFT after stages 1 to 6
     - 23 to 28
     - one bit of growth per stage
   * - FFT first-stage delay
     - 23
     - 46-bit SRAM word {Q, I}
   * - reorder word
     - 28
     - each component sign extended to 32 bits, I in bits 31:0
   * - equalizer coefficient
     - 16
     - {b_im, b_re, a_im, a_re}, a_re in bits 15:0
   * - equalizer output
     - 16
     - 32 bits per sample, I in 15:0, Q in 31:16
   * - output beat
     - 16
     - two samples in 64 bits, channel in the 8-bit ``tuser``

Lane receiver
-------------

``lane_port`` in the top registers each lane's 66 input bits at the west edge on that lane's
clock, and ``lane_rx`` registers them again at the partition's west edge. All lane receiver
state runs on ``lane_clk``.

Block lock works as in IEEE 802.3 clause 49 without slip, because the PHY already delivers
aligned blocks. A header is valid if it is 01 or 10. While unlocked, the receiver counts valid
headers in a row and any invalid header clears the count. Sixty-four valid headers in a row give
lock. While locked, it counts invalid headers in windows of 64 headers. Sixteen invalid headers
within one window drop lock and restart the unlocked count, and a window that ends with fewer
than 16 clears both counts. After reset the receiver is unlocked with both counts at 0. The lock
state crosses into the core domain as ``link_up``.

The descrambler is self-synchronizing with the polynomial x^58 + x^39 + 1. Within a block the serial
order is bit 0 first, and blocks follow one another. For the scrambled bit stream s and the data d,
d[i] = s[i] ^ s[i-39] ^ s[i-58]. In parallel form, the 58-bit state holds scrambled bits 63:6 of the
last data block, and bit i of the new block uses state bits for i - 39 < 0 and i - 58 < 0. Only data
blocks pass through the descrambler and advance its state. Control blocks neither pass nor advance
it. Unlike clause 49, the far end scrambles data block payloads only: control blocks, the marker
among them, are sent unscrambled and do not advance its scrambler. The state has no reset, because
the descrambler is correct again after one data block. The far end must therefore send at least one
data block before its marker, or the first word after the marker is descrambled with a stale state.

``lane_rx`` has three states.

``WAIT``
  Entered on reset and on every realign request. Nothing is written to the elastic buffer. A
  marker (lock held, sync 10, payload ``MARKER``) is written as one tagged entry and the state
  becomes ``RUN``. Data blocks and other control blocks are dropped, although data blocks still
  advance the descrambler.

``RUN``
  Every data block is written as an untagged entry, unconditionally. Any other block (a marker,
  another control block, an invalid header) and a loss of lock are lane errors. The receiver
  raises its sticky fault flag and enters ``FAULT``.

``FAULT``
  Nothing is written. Only a reset or a realign request leaves this state.

A marker is accepted only while the receiver waits for it. A marker that arrives while it runs
would take the slot of a data word, and the locked rates leave no spare slot, so it is an error.
Marker detection uses the lock state from before the current block, so the block that completes
the lock is never taken as a marker.
While the synchronized realign request is 1, ``lane_rx`` stays in ``WAIT`` with its write pointer
and fault flag cleared.

Elastic buffer
--------------

The elastic buffer has eight entries of 49 bits in flops, with one clock gate per entry, enabled
by that entry's write. The write and read pointers are 4 bits wide (a 3-bit address and a wrap
bit). The write pointer crosses into the core domain as a Gray code through a two-flop
synchronizer. The write side never judges full, so the read pointer stays in the core domain and
does not cross at all. This is deliberate. The write side's copy of the read pointer would be
two to three words stale and would call a legal fill of six entries full.

The read side computes ``fill`` = synchronized write pointer minus read pointer, modulo 16. It
judges both errors.

* Overflow is ``fill`` >= 8, judged while waiting and while released, because the next write
  would land on the unread head entry.
* Underflow is a pop that falls due with ``fill`` = 0.
* A visible head entry without the tag while waiting is a fault too, because the lane side writes
  nothing before the marker.

Each of these, and the lane side's fault flag (synchronized), is a lane error. The read side then
stops popping and reports ``lane_fault`` until the next realign. It also reports ``lane_fault``
while its own reset is asserted. The head entry is read only while 1 <= ``fill`` <= 7, the range
in which it holds a complete word that the write side will not touch.

Until it is aligned, the first time the head entry is visible and tagged the read side records
the current value of its count copy in ``arrival`` and sets ``arrival_valid``. The release compare
happens in the cycle where the partition's registered copies satisfy ``align_count`` =
``align_release``, once per realign. It sets ``release_seen``. If the marker entry is at the head
and no lane error has happened, the read side discards the marker (read pointer + 1), sets
``aligned`` and starts popping. Otherwise ``aligned`` stays 0 and the partition is late. A late
partition still records its marker when it reaches the head, after the release compare.

The first data pop comes exactly ``FIRST_POP`` = 6 core cycles after the release compare, and
then one pop follows every 4 core cycles. Each pop gives two samples, s0 in the first sample slot
and s1 two cycles later. A released read side keeps popping whether or not the datapath runs,
so the alignment holds while no window is open.

While ``realign_req`` (registered at the east edge) is 1, the read side clears its read pointer,
returns to waiting and clears ``arrival_valid``, ``aligned``, ``release_seen`` and its fault. It
raises ``realign_ack`` only when the lane side's synchronized acknowledge is also 1, so both
pointers are known to be clear. After ``realign_req`` falls, it drops ``realign_ack`` once the lane
side's acknowledge has fallen. After any reset of either side the buffer state is trusted only
after such a handshake, which every arm performs.

Alignment and release
---------------------

The far-end transmitters send their markers a fixed time after the same system reference that
produces ``align_strobe``, so the markers reach the four lanes with a fixed skew of up to four
lane words (14.2 ns) plus each lane's unknown phase. Alignment makes every partition release its
first sample in the same core cycle, at a count that does not depend on those phases.

Count path
~~~~~~~~~~

``align_ctrl`` keeps the alignment count, a 10-bit counter on the core clock. It resets to 1023
and saturates there. The accepted strobe clears it to 0, and it then counts up once per cycle.
Every arm parks it at 1023 again, so no partition can release on a count left from before the
next strobe.
The count reaches each partition through exactly two registers, the source counter register and
a distribution register per partition placed beside that partition's pins, whose output drives
the ``align_count`` pin. ``align_release`` takes the same two registers from the
``ALIGN_RELEASE`` setting. We define T_REL as the core cycle in which the ``align_count`` pins equal
``align_release``. It is the same cycle for all four partitions, and every fixed time counts
from it (see Fixed timings below).

This is why the release is not sent from the top. A report of the four marker arrivals to the
top, a decision and a release sent back would take 12 to 15 core cycles after the last marker,
against the specification's limit of 8. Each partition instead releases itself from its own copy of
the count, and ``align_ctrl`` checks afterwards that all four were ready.

Sequence
~~~~~~~~

.. list-table:: ``align_ctrl`` states
   :header-rows: 1
   :widths: 16 44 40

   * - state
     - entered
     - left
   * - ``IDLE``
     - on core reset
     - by ``CMD.ARM``
   * - ``REALIGN``
     - by ``CMD.ARM`` from any other state. ``ALIGNED``, ``LANE_FAULT``, ``ALIGN_LATE`` and the
       window are cleared. ``realign_req`` rises to all four partitions.
     - when all four ``realign_ack`` have been seen at 1 and then, after ``realign_req`` falls,
       at 0. The handshake ends at most 64 core cycles after the arm, or after every lane reset
       has ended.
   * - ``ARMED``
     - when the realign handshake is complete
     - by a registered ``align_strobe``, which clears the count
   * - ``WAIT_RELEASE``
     - by the strobe
     - at T_REL
   * - ``CHECK``
     - at T_REL
     - at the release check, T_REL + ``RELEASE_CHECK``
   * - ``ALIGNED``
     - when every partition reports ``aligned`` and ``release_seen``
     - on ``lane_fault`` or ``link_up`` = 0 from any partition, or by ``CMD.ARM``
   * - ``FAILED``
     - when the check fails (``ALIGN_LATE`` set for each partition with ``aligned`` = 0), on
       alignment loss (``LANE_FAULT`` set for the partitions at fault in that cycle), or when the
       count saturates in ``WAIT_RELEASE`` (``ALIGN_LATE`` set for every partition not aligned)
     - by ``CMD.ARM``

Strobes are ignored in every state but ``ARMED``, so a periodic reference does no harm. A failed
alignment does not flush anything. Both pointers of every buffer are cleared only by the next
arm, which also returns every lane receiver to ``WAIT``. This is what lets a lane that was reset
alone, or a failed first attempt, align again without a core reset.

Fixed timings
~~~~~~~~~~~~~

Every event after the strobe happens in a fixed cycle. In the table s is the cycle in which the
strobe is at the port, R the ``ALIGN_RELEASE`` setting, n a sample counted from the first pop and
m a frame counted from the release.

.. list-table:: Fixed timings
   :header-rows: 1
   :widths: 62 38

   * - event
     - cycle
   * - alignment count cleared
     - s + 2
   * - T_REL, the ``align_count`` pins equal ``align_release``
     - s + R + 3
   * - release compare in the partition, on its input registers
     - T_REL + 1
   * - ``aligned`` and ``release_seen`` valid at the partition pins
     - T_REL + 3
   * - release check, on registers that hold the pins of T_REL + 5 (``RELEASE_CHECK``)
     - T_REL + 6
   * - state ``ALIGNED`` or ``FAILED``
     - from T_REL + 7
   * - first data pop (``FIRST_POP`` after the compare)
     - T_REL + 7
   * - first ``tap_valid`` at the partition pins
     - T_REL + 11
   * - coefficient address register holds branch n mod 64
     - T_REL + 9 + 2n
   * - coefficient SRAM output register
     - T_REL + 11 + 2n
   * - coefficient word at the partition pins (``COEF_LEAD``)
     - T_REL + 12 + 2n and T_REL + 13 + 2n
   * - sample n at the FIR input (``in_valid``)
     - T_REL + 13 + 2n
   * - window decision for frame m
     - edge into T_REL + 9 + 128m
   * - ``dp_run``, ``coef_keep`` and ``coef_first`` of frame m at the partition pins
     - T_REL + 12 + 128m
   * - ``out_valid`` for channel 0 of frame m
     - T_REL + 299 + 128m
   * - even beat of channel 0 of frame m on the output port
     - T_REL + 300 + 128m

Release budget
~~~~~~~~~~~~~~

The specification asks for the release within 8 core cycles of the last marker's write into its
buffer. We count in core cycles and use the count value as the time axis, which is possible
because the count advances once per cycle. Let A be a partition's ``arrival`` reading and R the
``ALIGN_RELEASE`` setting, so the compare happens at count R.

A marker written at time w is seen by the read side between 1 and 3 cycles later. It takes up
to one cycle until the next core edge samples the Gray pointer, one more for the second
synchronizer flop, and one more if the first flop resolves late. Across its possible phases the
same marker can be written anywhere within one lane word (4 cycles), which covers five
consecutive counts. When the ends of that range fall close to core edges, the synchronizer can
resolve either way and adds a sixth. The readings of one lane therefore spread over at most six
consecutive counts.

A partition whose marker came after the strobe is aligned exactly when A <= R. The release is within
budget when R - A <= 5 for the latest lane, because the write came at most 3 cycles before it was
seen and 5 + 3 = 8. The integration notes turn these two conditions into the rule for choosing R
from the readings.

First pop and drift
~~~~~~~~~~~~~~~~~~~

Take a latest lane whose readings span counts 100 to 105 over all phases, with R = 105. The
table follows that lane and an earliest lane that runs 22 counts ahead of R. That is the most
that four lane words of skew allow, made of 5 counts between R and the latest lane's lowest
reading, 16 cycles of skew and one count of synchronizer resolution.

.. list-table:: Example, ALIGN_RELEASE = 105
   :header-rows: 1
   :widths: 14 43 43

   * - count
     - latest lane
     - earliest lane
   * - 83
     -
     - marker seen (A = 83)
   * - 98 to 103
     - marker written, depending on phase
     -
   * - 100 to 105
     - marker seen
     -
   * - 105
     - release compare, marker discarded
     - release compare, marker and words 1 to 5 seen
   * - 108 or 109
     - word 1 seen, at the latest phase
     -
   * - 111
     - first pop (word 1)
     - first pop, up to seven words seen
   * - 115, 119, ...
     - one pop every 4 cycles
     - up to seven words seen before each pop

At the latest phase the marker is written just before count 103 and seen at 104 or 105. Word 1
follows exactly one lane word later, so it is seen at 108, or at 109 when its synchronizer
resolves late. The first pop at 111 (compare + 6) therefore finds it with 3 cycles to spare, or
2 at worst. A first pop one cycle after the compare would underflow. At other phases the
latest lane has more margin.

The earliest lane sees a new word every 4 counts from 87. At R - A = 22 it holds up to seven
words before each pop. It would report an overflow only when an eighth word is seen before a
pop, which needs R - A >= 25 (or 26 with the usual synchronizer timing).

The allowed drift follows. After alignment, a lane's phase may move later by at least 2 core
cycles (1.78 ns) before its read side underflows, and earlier by at least 2 core cycles before it
overflows. These are the figures for the worst combination of skew, phase and synchronizer
resolution. In general a lane that aligned with R - A = x may drift later by about x + 2 cycles
and earlier by about 24 - x cycles, so only the lanes at the ends of the range see the worst
figures. The lane clocks carry no frequency offset, so the drift is only the phase wander of the
PHYs and the far-end transmitters.

Sample schedule and fixed latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample n, counted from 0 at the first data pop after the release, belongs to branch n mod 64 of
frame n div 64. The partition delays the popped samples so that each reaches the FIR input one
cycle after the coefficient word of its branch arrives at the pins, and the word leaves the
partition's input register together with the sample. The FIR's ``in_valid`` is the read side's
sample slot ANDed with the registered ``coef_valid``, so no sample enters the filter while the top
is not ``ALIGNED``.

Every unit has a fixed latency in core cycles, stated in its RTL as ``LATENCY``.

.. list-table:: Latencies
   :header-rows: 1
   :widths: 26 50 24

   * - stage
     - from, to
     - cycles
   * - ``pfb_fir``
     - ``in_valid`` of a sample, ``out_valid`` of its result
     - 5
   * - ``fft64``
     - ``in_valid``, ``out_valid``
     - 142
   * - ``frame_reorder``
     - position 63 of a frame in, the word of bin 0 out
     - 3
   * - ``leak_eq``
     - word x[k+1] in, y[k] out
     - 7
   * - partition output register
     -
     - 1
   * - ``out_merge``
     - ``out_valid`` of the four partitions, even beat and odd beat at the port
     - 1 and 2

From the FIR input to ``out_valid`` it takes 286 cycles, from sample 64m to channel 0 of frame m
and from sample 64m + 63 to channel 63. The last sample of a frame completes the frame in the
reorder buffer 5 + 142 cycles after it enters the FIR, and bin 0 leaves 3 cycles later. The
equalizer needs x[1] too, which follows one slot (2 cycles) later, and gives y[0] 7 cycles after
it. With the output register that makes 126 + 5 + 142 + 3 + 2 + 7 + 1 = 286.

When the window is already requested at the alignment, frame 0 opens it, frames 0 to ``TAPS - 2``
are flushed and the first beat is channel 0 of frame ``TAPS - 1``, at T_REL + 684. That is
R + 687 cycles after the strobe, on every reset and at every arrival phase. The bench learns this
time on the first alignment of a run and checks every later beat against it.

Readout window
--------------

``CTRL.WINDOW`` is the window that software requests. ``align_ctrl`` acts on it only at input
frame boundaries (branch 0, as seen by the broadcast's address stage) and only while
``ALIGNED``.

* If the window is closed and requested open, it opens at this boundary. The first
  ``TAPS - 1`` frames get keep = 0 (the flush), and every later frame gets keep = 1 while the
  window stays requested.
* If the window is open and requested closed, this frame and every later one get keep = 0, and
  the window is closed.
* An alignment loss or an arm closes the window at once.

The keep decision travels with the coefficient broadcast as ``coef_keep``, held for all 64
samples of the frame. ``dp_run`` is 1 from the opening boundary up to the closing boundary, which
is the time during which samples enter the datapath. ``STATUS.WINDOW_ACTIVE`` shows the window
and ``STATUS.DP_RUN`` shows ``dp_run``. The flush guarantees that every kept frame uses only real
samples in the FIR history, whatever the delay lines held before (see Datapath arithmetic).

Every sample carries a valid bit, a first bit (branch 0) and its frame's keep bit through the
datapath to the output stage. The partition raises ``out_valid`` only for samples of kept frames,
and ``out_last`` marks channel 63. The merge derives ``m_axis_tvalid`` and ``m_axis_tlast`` from
these bits and never from the state of the input window. Closing the window therefore loses no
frame and cuts none short. The frames still inside the datapath (just over two, since the FFT
and the reorder together hold about 127 samples) leave completely with ``tlast`` on their last
beat, and ``tvalid`` falls after the last of them.

Each partition's datapath clock gate sits at the root of its core tree. Its enable flop takes
``dp_run`` straight from the pin, ORed with a nonzero drain count and the core reset, so the gate
already passes the edge that loads the first sample of an opening frame. The drain counter runs
on the ungated clock and is loaded with the FIR-to-``out_valid`` latency on every kept FIR input,
so the gate stays open until the last kept sample has left the output register. The units advance
on every cycle while their clock runs, whether or not a slot holds a valid sample, so a frame
leaves a fixed time after it entered even when no input follows it. The FFT's output registers
have a clock gate of their own inside ``fft64``. The top gates its broadcast word registers and
its merge data registers in the same way.

Two cases stop the input without a window boundary. After an alignment loss the merge holds
``m_axis_tvalid`` and ``m_axis_tlast`` at 0 at once. The frame on the port at that moment ends
without ``tlast``, and a beat pair cut there loses its odd beat, so the sink must discard such a
frame. An arm closes the window at once but clears nothing in the datapath, and the frames that
entered before it keep draining. A new alignment can complete before they have left. With an arm
in mid-window, a strobe right after the handshake and a small ``ALIGN_RELEASE``, the top is
``ALIGNED`` again within about 100 cycles, while the frames in flight take about 300 cycles to
drain. The merge therefore passes beats only once a kept frame of the current alignment has
reached the partition pins (``coef_keep`` of partition 0 while ``ALIGNED``). That happens at least
``TAPS - 1`` frames after the release, long after the old frames have left. The equalizer's
active bank stays as it was through an arm.

Capture
-------

``capture`` holds two single-port 256x64 buffers with their own control. The control runs on its
own clock gate, enabled while the window is open, while a buffer records, while a trigger or a
setting write is pending, and while a buffer read is pending. Triggers and setting writes are held
on the ungated clock until the control has taken them, so a trigger with no window open starts a
capture exactly like one inside a window.

.. list-table:: Capture buffers
   :header-rows: 1
   :widths: 14 43 43

   * - buffer
     - records
     - stops
   * - 0
     - 256 consecutive popped words of partition ``CAP0_PART`` (``tap_word``, one every 4
       cycles), in the lane word layout
     - when 256 words are stored, or at once when the top leaves ``ALIGNED`` once it holds a word.
       If the window was open when it started, also at the first frame word after the closing
       boundary.
   * - 1
     - 256 consecutive valid output beats (``CAP1_MODE`` = 0), or only the valid beats whose
       ``tuser`` equals ``CAP1_CHANNEL`` (``CAP1_MODE`` = 1), as ``tdata``
     - when 256 beats are stored, or after the last valid beat of a window (a valid beat
       followed by an invalid one, once at least one beat is stored)

A capture starts on its trigger (``CMD.CAP0_TRIG`` or ``CMD.CAP1_TRIG``), at any time, or with
``CAPn_AUTO`` set when the window opens. Buffer 0 counts word positions from the first popped word
after the release, so an automatic start begins with the first word of the opening frame (samples 0
and 1 of branch 0). Buffer 0 stores words only while ``ALIGNED``. An automatic start of buffer 1
begins with the first valid beat, which can still belong to an earlier window that is draining. A
triggered buffer 0 begins with the next popped word, and a triggered buffer 1 with the next valid
beat that matches. Words are stored from address 0 up. A trigger or an automatic start while a
buffer records is ignored. ``CAPn_BUSY`` is 1 while recording, and ``CAPn_DONE`` is set when a
capture stops and cleared by the next start. ``CAP_COUNT`` counts the words stored. A capture
buffer can be read over AHB only while it is not recording. A read of a recording buffer gets an
ERROR response, because buffer 1 may write in every cycle and leaves the single port no free cycle.

In mode 0, buffer 1 records beats as they come, even and odd alike. A capture with
``CAP1_AUTO`` starts on an even beat of channel 0, so its words alternate between feedlines 0 and
1 and feedlines 2 and 3. After a trigger, the parity of the first word is not known to software.

Coefficient banks
-----------------

Both coefficient stores hold two banks, one active and one loading. After a core reset bank 0 is
active in both, so the first set of coefficients is loaded into bank 1 and swapped in. Register
writes always go to the loading bank, so they never disturb the frames that are being computed.

``coef_store`` keeps the prototype coefficients in a single-port 128x64 SRAM at address
{bank, branch}. One 64-bit word holds the four 16-bit taps of one branch. While the broadcast
runs, the store reads the active bank once per sample slot, and register accesses to the loading
bank take the other cycle of the slot. While no frame is broadcast, register accesses may take
any cycle. A FIR swap (``CMD.FIR_SWAP``) takes effect at the next input frame boundary, so all 64
branches of a frame come from one bank, or at once while no frame is run (before the first
alignment, or with the window closed).

Each partition's ``leak_eq`` keeps two equalizer sets in a single-port 128x64 SRAM at address
{bank, channel}. It reads the active set on one cycle of every sample slot and writes on the
other. A write strobe that arrives on a read cycle is held one cycle, so strobes must be at least
two cycles apart. The AHB handshake spaces them far more. The coefficient writes and the active
bank bit run on the ungated clock, so coefficients can be loaded with no window open. An
equalizer swap (``CMD.EQ_SWAP``) toggles the requested bank on the ``eq_bank`` pins of all four
partitions. Each partition takes the new value when the x[0] word of the next frame reaches its
equalizer (so a frame uses one set for all 64 channels), or at once while its datapath gate is
closed, and reports it on ``eq_bank_active``.

Both swap commands complete on the AHB port only after the swap has taken effect in every place
it applies. While frames run, that is about one frame (128 core cycles and a few register
stages) after the core takes the command. A coefficient write that follows a swap can
therefore never land in the set that is about to become active.

Datapath arithmetic
-------------------

The model and the RTL must agree bit for bit. We write sat_w(v) for v clamped to
[-2^(w-1), 2^(w-1) - 1] and rnd_s(v) for floor((v + 2^(s-1)) / 2^s), an arithmetic shift right
by s after adding one half (s >= 1).

FIR
~~~

Sample x[n] = (I, Q) has 12-bit signed components. The coefficient word of branch k holds tap t
in bits 16t+15:16t as a signed 16-bit value, t = 0 to 3, and tap t multiplies x[n - 64t] (tap 0
takes the newest sample). ``TAPS`` taps are used. For each component

.. math::

   acc = \sum_{t=0}^{TAPS-1} h_t \cdot x[n - 64t], \qquad
   v[n] = \mathrm{sat}_{22}(\mathrm{rnd}_7(acc))

The history lives in the two commutator delay lines. Delay line A (64x64) holds x[n-64] in bits
23:0 and x[n-128] in bits 47:24 for each branch, and delay line B holds x[n-192] in bits 23:0
(with ``TAPS`` = 4). Each history sample is 24 bits, Q in 23:12 and I in 11:0. For every sample
the FIR reads address k and writes the history back shifted by one sample. A branch comes back
every 128 cycles, long after its write-back. History older than the start of operation is
whatever the memory holds, and the flush of ``TAPS - 1`` frames keeps it out of every kept frame.
The FIR fetches the next branch's history one slot ahead. After a restart in mid-frame one read
therefore comes from the wrong branch, which corrupts only history older than the restart, and
the flush covers that too.

A prototype filter h of 64 x ``TAPS`` taps is loaded with h[k + 64 (TAPS - 1 - t)] as tap t of
branch k, so that the newest sample meets the end of the window. The project's test vectors are
built this way.

The specification accepts 3 to 5 taps, and this revision builds ``TAPS`` = 4. Three taps would save
about 1,000 cells, but every partition's second delay line would go unused, which leaves 19 of the
23 required macros. Five taps need a second coefficient macro, since one 64-bit word holds four,
and add cells. Four is therefore the value nearest the cell estimate that keeps the required
memories.

FFT
~~~

The FFT takes the input frame u[p] = v[64m + p], p = 0 to 63, with 22-bit components. It is a
radix-2^2 decimation-in-frequency single-path delay feedback pipeline with six butterfly stages
and feedback delays of 32, 16, 8, 4, 2 and 1. The 32-word delay is the two-port 32x46 SRAM with
23-bit I and Q. The other delays are flops.

Mathematically, stage pair s = 1, 2, 3 works on blocks of size L = 64, 16, 4 at base = 0, L, 2L,
and so on. Stage 1 takes b = u.

* BF2I (stage 2s-1, span L/2). For p < L/2,
  a[base+p] = b[base+p] + b[base+p+L/2] and a[base+p+L/2] = b[base+p] - b[base+p+L/2].
* BF2II (stage 2s, span L/4). In each half block at h0 = base + h*L/2 (h = 0, 1), for p < L/4,
  let t = a[h0+p+L/4] if h = 0, or t = -j * a[h0+p+L/4] if h = 1, where -j*(x + jy) = y - jx
  exactly. Then out[h0+p] = a[h0+p] + t and out[h0+p+L/4] = a[h0+p] - t.
* After pairs 1 and 2 (L = 64 and 16), position q = base + (L/4)*c + p (c = 0 to 3, p < L/4) is
  multiplied by W64^e with e = (64/L) * p * r(c), where r(0) = 0, r(1) = 2, r(2) = 1, r(3) = 3.
  The result is b for the next pair.

The widths are 22 at the input and 23, 24, 25, 26, 27 and 28 after stages 1 to 6. The butterflies
never overflow. A twiddle result saturates to the width of the stage before it (24 after stage
2, 26 after stage 4). The twiddle multiply of z = (zr, zi) by W64^e (e mod 64) uses
c = floor(16384 cos(2 pi e / 64) + 0.5) and d = floor(-16384 sin(2 pi e / 64) + 0.5), both 16-bit
signed (16384 fits), and

.. math::

   \mathrm{re} = \mathrm{sat}_w(\mathrm{rnd}_{14}(zr \cdot c - zi \cdot d)), \qquad
   \mathrm{im} = \mathrm{sat}_w(\mathrm{rnd}_{14}(zr \cdot d + zi \cdot c))

with w the width of that stage. For e = 0 the factor is (16384, 0), and the RTL computes it with
the multiplier, which is exact. Output position q holds frequency bin bitrev6(q). Apart from the
twiddle rounding the FFT is the unscaled forward DFT X[k] = sum_p u[p] exp(-j 2 pi p k / 64).

A frame is 64 consecutive sample slots, starting with the slot marked first. Idle slots may come
only between frames, and a new first restarts the frame.

Reorder
~~~~~~~

``frame_reorder`` writes the FFT output at position q of frame m to address
{m mod 2, bitrev6(q)} of the two-port 128x64 SRAM, as {Q sign extended to 32 bits, I sign extended
to 32 bits}. It reads the other half in natural order. Frames count from the release, so frame 0
is the first one after it. The read fetches x[63] of the new frame on a spare read slot before
x[0], which makes 65 reads per frame.

Equalizer
~~~~~~~~~

The equalizer takes the 28-bit reorder output x of one frame in channel order. For k = 0 to 63,
with neighbours wrapping inside the same frame (x[-1] = x[63], x[64] = x[0]),

.. math::

   y_{full} = x[k] \cdot 2^{15} - a[k] \cdot x[k-1] - b[k] \cdot x[k+1], \qquad
   y[k] = \mathrm{sat}_{16}(\mathrm{rnd}_{27}(y_{full}))

where a = a_re + j a_im and b = b_re + j b_im are complex, the products are complex, and the
rounding and saturation apply to I and Q separately. The coefficient word of channel k holds a_re
in bits 15:0, a_im in 31:16, b_re in 47:32 and b_im in 63:48, each signed 16-bit. The output
leaves in channel order 0 to 63, one channel every two cycles.

Merge
~~~~~

All four partitions emit channel k of the same frame in the same cycle. ``out_merge`` sends
{p1, p0} on the even beat with ``tuser`` = k, and {p3, p2} on the odd beat in the next cycle with
``tuser`` = 128 + k. The lower-numbered feedline is in ``tdata[31:0]``. ``tlast`` marks the odd
beat of channel 63. That is one beat per cycle and 128 beats per frame, 2,000 channel samples per
1,000 core cycles. There is no TREADY.

An even beat needs ``out_valid`` from all four partitions, and ``tuser`` and ``tlast`` are taken
from partition 0. Because the four run in step, the other partitions' control bits carry no extra
information. The gate on beats of the current alignment is described under Readout window.

Resets
------

Every domain has its own active-low reset input: ``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n``
and ``hresetn``. The core and lane resets pass through the unit ``reset_sync``. Its first two
flops clear asynchronously and release synchronously. ASAP7 has no scan flop with an asynchronous
clear, so these two stay out of scan. Two plain flops
follow on the same clock. Only the second plain flop's output is used, as a synchronous reset and
in clock-gate enables, so the reset asserts on a clock edge as well. It takes effect two edges
after the raw reset falls and ends four edges after it rises (five if the first flop resolves
late). A raw reset that falls just before an edge can therefore never reach running logic
between edges, so zero-delay simulation shows the real behaviour. In ``test_mode`` the output is
the raw reset (a bypass multiplexer after the last flop). No other flop in the design has an
asynchronous reset.

``hresetn`` is used directly as a synchronous reset in the hclk domain, with no synchronizer.
AMBA deasserts it synchronously, and a master may start a transfer in the first cycle after it.

Every clock gate enable is ORed with its domain's reset, so that a synchronous reset reaches the
flops behind a closed gate.

.. list-table:: Reset domains of a partition
   :header-rows: 1
   :widths: 14 12 30 44

   * - domain
     - clock
     - raw input
     - clears
   * - lane side
     - ``lane_clk``
     - ``lane_rst_n & core_rst_n``
     - ``lane_rx`` state, block lock, write pointer, lane-side handshake flops
   * - read side
     - ``core_clk``
     - ``core_rst_n & lane_rst_n``
     - read pointer and read-side state. ``lane_fault`` reads 1 while it lasts.
   * - core
     - ``core_clk``
     - ``core_rst_n``
     - datapath control (valid bits, counters, equalizer bank bit, gate control)

The top's core logic has one domain from ``core_rst_n``. Datapath data registers, SRAM contents, the
coefficient staging registers and the descrambler state are never reset. The two pointers of an
elastic buffer are not cleared together. A reset clears the two sides through separate
synchronizers, and at every arm the lane side clears its Gray pointer from any value to 0 in one
lane edge, several core cycles after the read side has cleared its own. The read side therefore
holds its pointer clear while ``realign_req`` is 1 and trusts the buffer only after the four-phase
handshake. The lane side's acknowledge comes back through the status synchronizer after the lane
side has cleared its pointer, so the synchronized pointer has settled at 0 before the read side
looks at it again. A reset asserts only while its clock runs, so every clock must run while its
reset is asserted.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``core_rst_n``
     - Everything on the core clock clears: the datapath control, every read side, the alignment
       controller (``IDLE``, count 1023), the window, the capture control, the core-side settings
       (to their reset values) and both active banks (to 0). The reset also reaches every lane
       side, which loses lock and returns to ``WAIT``. ``m_axis_tvalid`` is 0. AHB accesses to
       core-side addresses get an ERROR response while ``HSTATUS.CORE_RESET`` reads 1, which lasts
       beyond the core reset so that the hclk side always sees it (interface, Register map). The
       hclk registers keep their values. A request that the core sees during its reset is
       answered there with ERROR unless it was acknowledged before, and is never executed after
       it (Register handshake). After the reset, software re-swaps or reloads the coefficients (the
       SRAMs keep their contents, but the active banks are 0 again), sets its settings and arms.
   * - ``laneN_rst_n``
     - Lane N's lane side loses lock and clears, and partition N's read side clears and reports
       ``lane_fault``. Partition N's datapath and every other partition carry on. If the top is
       ``ALIGNED`` it goes to ``FAILED`` with ``LANE_FAULT[N]`` set, the window closes, and
       ``m_axis_tvalid`` falls (interface, Requests that meet). A new arm and strobe realign all
       four lanes once lane N has locked again. A lane reset during the realign handshake only
       delays the handshake until the reset ends. During ``ARMED`` or ``WAIT_RELEASE`` it is
       harmless as long as it ends before the lane's marker arrives.
   * - ``hresetn``
     - The AHB slave, the hclk end of the register handshake and ``SCRATCH`` clear. The core keeps
       every setting and runs on. A core-side access that was waiting is abandoned. The core end
       of the handshake returns to idle when it sees the request fall, and the hclk end raises no
       new request until it has seen the acknowledge low (interface, AHB-Lite port).

Register handshake
------------------

Every core-side register access crosses from hclk to the core and back through a four-phase
handshake between ``ahb_regs`` and ``core_regs``. The hclk end holds address and write data, raises
``core_req`` and waits for the synchronized ``ack``. The core end takes the request, executes it,
raises ``ack`` with ``err`` and the read data once the access has taken effect, and lowers ``ack``
when it sees the request fall. Release 1.1 changes three things in this handshake, so that an
access that ends with ERROR has never had an effect (interface, AHB-Lite port).

* ``ack`` and ``err`` are not cleared by the core reset. They belong to the request, and only the
  request falling clears them. An access that the core acknowledged before a reset therefore
  still ends with OKAY, also while ``HSTATUS.CORE_RESET`` is 1. The request synchronizer, the
  copy of the request and the read data were never reset, and the read data load only while an
  access is served, so they too hold through the reset.
* During its reset the core answers a request that it sees and has not acknowledged with
  ``ack`` = 1 and ``err`` = 1. Nothing of such a request can take effect any more, because every
  effect that it may have started (a setting, a command's pulse, a swap request) is in the core
  reset domain and is cleared by the same reset. At the first reset edge, which may be the one
  that executes the request, the settings take their reset values, the coefficient store's
  registered write enable clears, and the two staging registers of the coefficient low halves,
  which are not reset, are masked so that they keep their word. The core takes a new request only
  when ``ack`` is 0, which replaces 1.0's flag for a request seen low since the reset.
* The request registers towards the core (``core_addr``, ``core_write``, ``core_wdata``) load only
  when a request is raised. The address phase goes into a bus-side copy, and the write data come
  from the bus at the launch, since the data phase is held in wait states until then. A request
  that ``hresetn`` withdrew can still be taken by the core for up to 3 of its edges, and in 1.0
  the first access after ``hresetn`` could already have put its address there. The launch waits
  for the settle count, so the withdrawn request finds its own address and data.
* A ``FIR_COEF`` word is acknowledged in the cycle in which the store grants its write. The store
  registers the write enable in that cycle and writes the SRAM at the next edge whatever follows,
  so the acknowledge and the write can no longer be split by a reset.

The hclk end no longer ends a waiting access when ``HSTATUS.CORE_RESET`` rises, because only the
core knows whether the access has taken effect. It still answers with ERROR at once when the
reset is seen before the request is raised (while the write data is taken, or while it waits for
the previous acknowledge to fall), and a new core-side access while ``HSTATUS.CORE_RESET`` reads 1
gets ERROR in its address phase.

1.0 had two ways to end with ERROR after an effect. A request that reached the core just after a
short core reset was executed once the stretched ``in_reset`` fell, while the hclk end, which saw
``in_reset`` rise, had already answered ERROR (seen with hclk at 312.5 and 250 MHz). And a
coefficient word could be written while the reset cleared the ``ack`` that announced it (hclk at
500 MHz). With the changes above both end with OKAY and the effect, or with ERROR and none.

Release 1.3 adds ``HSTATUS`` bit 1 (``CORE_RESET_SEEN``), which releases 1.0 to 1.2 do not have. It
tells software that a core reset may have undone writes that ended with OKAY (interface, Register
map). Two registers in ``ahb_regs`` carry it. Both are clocked by hclk itself rather than the
register file's gated clock, and ``hresetn`` acts on them synchronously, as on the other hclk
registers. ``hstatus_write`` is the address-phase strobe of a word write to ``HSTATUS``, taken like
``SCRATCH``'s. ``core_reset_seen`` holds the flag. It is set while ``hresetn`` is low and in every
cycle in which ``core_reset_sync`` is 1, and otherwise cleared by ``hwdata[1]`` in the data phase of
that write. It holds the flag itself, not its inverse, so that equivalence can pair it with the
layout's flop. The decode only takes ``HSTATUS`` out of the read-only set, and every other response
and timing of the port is that of 1.2. The proof below runs on the 1.2 RTL, without the flag.

.. list-table:: Handshake timing, in edges of each clock
   :header-rows: 1
   :widths: 46 54

   * - step
     - edges
   * - ``core_req`` rises to ``req_sync`` in the core
     - 2 core edges (3 if the first flop resolves late)
   * - ``req_sync`` to execution (``C_IDLE``, ``C_EXEC``)
     - 2 core edges, setting written and ``ack`` raised at the second
   * - ``FIR_COEF`` high write, ``C_EXEC`` to the grant
     - 1 core edge plus one broadcast slot at most (2 edges)
   * - ``ack`` to ``ack_sync`` in hclk, then the response
     - 2 hclk edges (3), then 1 hclk edge
   * - request seen during the core reset to ``ack`` = 1 with ``err``
     - 1 core edge
   * - ``core_req`` falls to ``ack`` = 0
     - 3 core edges (4)
   * - ``in_reset`` after the core reset ends
     - 7 core edges, so hclk sees even a one-edge reset
   * - settle after ``hresetn`` before the first request
     - ``ack_sync`` low for 7 hclk edges

The design assumes that the core clock runs while the core is in reset and that every hclk
period holds at least one core edge (the specification's clocks give 2.25). The settle count after
``hresetn`` rests on that. A request that ``hresetn`` withdrew can still be taken by the core for 3
of its edges, so within 3 hclk periods, and the hclk end raises no new request until ``ack_sync``
has been low for 7 hclk cycles. With the core clock stopped, the hclk end could settle, raise a
new request and take the old acknowledge for its answer. A core clock that stops while an access
waits holds the bus until it runs again, as long as ``hresetn`` stays high.

The rule is proven with SymbiYosys over ``ahb_regs`` and ``core_regs`` as the top joins them
(``tests/formal/register_port.sby``, run by ``make proofs``). Every instant of the proof's global
clock may hold a rising edge of hclk, of the core clock, of both or of neither, and every flop
loads only at its own clock's edges. The one assumption is the one above, a core edge at the same
instant as the hclk edge included. Each synchronizer's first flop may keep the old value for one
extra edge when its input has just changed, so two synchronizers sampling one change may resolve
apart. ``hresetn`` and the core reset are free registers on their own clocks, so resets of any
length at any phase are covered, and both start asserted. A free AHB-Lite master drives IDLE while
``hresetn`` is low, as the protocol requires, and one transfer chosen by the solver is tracked with
a value that no other write uses. The proof holds with the settle count cut to 5 and fails with 4.

.. list-table:: Register port proof
   :header-rows: 1
   :widths: 18 82

   * - task
     - what is proven
   * - ``eco_error``
     - after ERROR, ``ALIGN_RELEASE`` never holds the tracked value, no ``FIR_COEF`` word of the
       access is ever committed, no command effect is left that a core reset did not follow, and
       a low-half write leaves the staged word
   * - ``eco_okay``
     - after OKAY with no core reset meeting it, the access was taken exactly once, its word
       committed once and its setting holds, and an OKAY read returns what the core read
   * - ``eco_once``
     - at most one take and one commit for each launch, no take of registers that no launch set,
       and the request registers change only at a launch
   * - ``eco_hang``
     - every transfer ends within 34 wait states (the longest is 33, a read in the first cycle
       after ``hresetn`` that meets two core resets)
   * - ``cover``
     - a core reset meets an access in each phase, an OKAY completes while ``HSTATUS.CORE_RESET``
       is 1, the core answers ERROR in reset, and a withdrawn request is taken late
   * - ``release``, ``release_b``, ``release_low``
     - the same properties on the 1.0 RTL with ``hresetn`` held high after the start, which must
       fail: case A (a write executed after the short reset that the hclk end answered with
       ERROR), case B (a word written while the reset cleared its acknowledge) and a staged low
       half left by a write answered with ERROR

The units behind ``core_regs`` are small models. The coefficient store grants while it is asked
but never refuses twice in a row, and it writes one edge after a grant taken outside reset. Swap
and settle answer the same way, and a capture read ends one edge after it starts, with a free
error. Left out are the partitions and their ``EQ_COEF`` writes, the capture buffers and
``CAP_COUNT``, the status inputs and what the command pulses do inside the units. Only bits 4:0 of
the data are free, and the addresses are ``ALIGN_RELEASE``, ``CMD``, a ``FIR_COEF`` word's halves,
a capture word, ``HSTATUS``, ``ID`` and one unmapped address, with word accesses only. The bench's
reset sweep covers the wider data on the whole design.

Clock trees and port timing
---------------------------

The core clock enters at the east edge at mid height. The top's tree feeds each partition's
``core_clk`` pin, the top's own registers and the top's SRAM access gates. Each lane clock enters at
the west edge beside its partition, feeds the lane port registers in the west strip and the
partition's ``lane_clk`` pin next to it, and has no root gate. The hclk tree serves only the
north-east corner.

.. list-table:: Insertion and skew budgets (slow corner, 5% OCV)
   :header-rows: 1
   :widths: 28 22 22 28

   * - tree
     - insertion
     - skew
     - split (aim)
   * - core, pin to every register
     - 595 ps, aim 560 ps
     - 100 ps across partitions, 80 ps within one
     - top to the partition pins 150 ps, partition pin to registers 410 ps (root gate included)
   * - lane N, pin to every register
     - 595 ps
     - 80 ps
     - top 150 ps, partition 445 ps
   * - hclk, pin to every register
     - 350 ps
     - 80 ps
     - top only

We aim the core tree 35 ps under its limit because the partition's figure comes from a timing
view, and the first build showed how far a tree lands from its estimate. That build missed the
limit by up to 20 ps (r11). Its partition tree had three buffer stages ahead of the datapath root
gate, the gate itself in its x1 size at up to 110 ps of output slew, and six levels behind it,
where two levels of fanout two only split the clock. The present tree is built in four steps.

1. The 13 clock gates on the partition's ``core_clk`` pin (the datapath root gate, nine SRAM
   access gates and the gates of the elastic buffer's read side, the sample registers and the
   tap registers) are clustered in two groups of up to 12
   within 200 um. The tree builder then puts two buffers between the pin and each gate
   (``clkbuf_0`` and one leaf), where the stock clustering of four gates within 75 um stacked
   three.
2. Before the tree is built, every clock gate that drives three sinks or more takes its x4 size
   (``ICGx4`` of the same threshold voltage), 14 in the partition with the lane clock's gates. The x4 gate drives its first tree level at about a
   third of the x1 gate's slew, which the builder otherwise counts into every branch it balances
   against it. After the tree, the SRAM access gates, which drive one macro pin each, take the
   x2 size.
3. After the tree, the flow takes out the tree buffers that drive two loads or fewer wherever the
   driver above then sees four loads at most, and then the delay buffers by which the builder
   overshot the balance of the gated and free branches (``flow/scripts/clock_trim.tcl``). The
   collapse never takes a buffer whose input net carries a pin. The trim can take the first
   buffer of a chain that hangs on the pin, so in r17 the partition's ``core_clk`` pin drives two
   buffer inputs, ``clkbuf_0_core_clk`` and the free branch's delay chain, and the views carry
   that load.
4. Last, each SRAM clock pin that still arrives more than 25 ps before the mean arrival of its
   clock's registers gets BUFx12 buffers after its gate, up to eight, until it lies within that
   window. An SRAM gate drives its pin alone, so the builder never balances it against the
   registers. The delay counts at hold on the SRAM's inputs, and the buffers come before hold
   repair.

The top runs steps 2 and 4 (in r18 it sized eight gates to x4, among them the hclk register
gate and the merge gate of the stream port registers, and its three SRAM access gates to x2) but
not the collapse and trim of step 3. The top's partition sinks carry their insertion in the
partitions' timing views, which the top's builder balances against, and a trim measured on the
top's own estimate would undo that balance. Every sink keeps its clock and its enable through all
four steps. Step 4 reports each SRAM pin it delayed and where it ended, but it does not fail when
eight buffers leave a pin outside its window, so the flat clock check is what catches that case.

Insertion is counted from the input of the BUFx2 model that the constraints put on every input
port, the clock pins included. This is the conservative reading of "from the pin", because the
model's delay into the pin's wire (about 45 ps at the partition's pin at SS) is counted as the
block's. The split above and every insertion figure in this plan use that basis.

The placement estimate of the first partition built this way (r17, tree step) put the
partition's core registers between 360 and 424 ps from its pin and its SRAM clock pins within 21
ps of the registers' mean, against 426 to 494 ps for the tree of r10 with the same estimate.
Routed and extracted, the same registers lie between 336 and 383 ps, 41 ps earlier than the
estimate. Flat, with the top built on that partition (r18), the core clock reaches every sink
between 467.8 and 542.9 ps, 52 ps inside the limit and 17 ps inside the aim. The trials that
led here are in r16.

Setup uncertainty is 3% of each period (26.67 ps core, 106.67 ps lane, 60 ps hclk, 300 ps in
``shift``) and hold uncertainty is 8 ps. Setup is checked at SS 0.63 V 100 C and hold at the fast
corner too, with 5% OCV on cells and nets.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 12 34 22 32

   * - edge
     - ports
     - budget
     - counted from
   * - west
     - ``laneN_rx_data``, ``laneN_rx_sync``
     - input 1.6 ns (minimum and maximum)
     - lane N's clock at its pin, because the PHY launches the data with that clock
   * - east
     - ``m_axis_*``
     - output 400 ps
     - the mean core clock arrival at the level's registers
   * - north
     - AHB-Lite inputs and outputs
     - 1.0 ns
     - the mean hclk arrival at the registers
   * - north
     - ``align_strobe``
     - input 450 ps
     - the mean core clock arrival at the registers

In scan shift every port budget, the lanes' included, counts from the mean arrival of its clock
at the registers. The mean is taken over every register of the clock at that level, SRAMs left
out, once the tree is built.

The east edge shows why budgets count from the mean arrival. An output must be at its pin 462 ps
after the clock edge (889 ps less 400 ps and the uncertainty), and a register 300 to 600 ps down a
balanced tree could never meet that against the pin. Counted from the mean arrival, insertion
cancels, and a register with its clock-to-output and about 30 um of wire uses an estimated 150 ps
of the 462 ps. Every register on a port path must then lie near the mean arrival of its clock.
Sign-off holds the port registers within 44.4 ps of that mean (a twentieth of the period), and we
aim at 30 ps. The routed partition of r17 keeps them within 24.3 ps at SS. The lane inputs have ample margin either way. A lane register's setup has about 1.85 ns plus
its insertion delay, less the path, and its hold about 1 ns.

Floorplan
---------

The top is a rectangle about 3:2, taller than wide. The four partitions stand in one column
along the west side in lane order, partition 0 southmost, separated by plain 12 um channels. A
strip of 10 um along the west edge holds the four lane port registers, each at its partition's
height. A 12 um channel separates the partition column from a 35 um column along the east side,
which holds the top logic and its three SRAMs. The channel next to each partition's east edge
holds that partition's distribution and status registers.

::

     north edge: AHB-Lite, align_strobe, hclk, hresetn
     +----+------------------------------+----+-----------+
     |    | u_part3                      |    | ahb_regs  |
     | l3 |  lane_rx fir  fft  reo  eq   | ch | core_regs |
     |    +------------------------------+    | align_ctrl|  east edge:
     |    | u_part2                      |    | coef_store|  AXI4-Stream,
     | l2 |                              |    | out_merge |  core_clk,
     |    +------------------------------+    |           |  core_rst_n,
     | l1 | u_part1                      |    | capture   |  scan ports of
     |    +------------------------------+    |           |  partitions 1 to 3
     | l0 | u_part0                      |    |           |
     +----+------------------------------+----+-----------+
     south edge: scan_en, test_mode, partition 0's scan ports

Partition outline
~~~~~~~~~~~~~~~~~

The outline comes from the first synthesis and a starting utilization of 54%. The cells are
counted with every flop at the area of its scan flop (SDFHx1, 0.3645 um^2), because every flop is
swapped for one after floorplan, and the macros are added. The core keeps the aspect of the
139 x 62 um core that the estimates gave before synthesis. ``flow/scripts/outline.tcl`` computes
the outline from the synthesized database.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - cells in the synthesized database, as the script counts them
     - 32,164
   * - their area, every flop at scan flop size
     - 4,837 um^2
   * - macros (2 x 234 + 102 + 281 + 361, from their LEF outlines)
     - 1,212 um^2
   * - core at 54%
     - 158.382 x 70.74 um
   * - die, 1.08 um margin on every side
     - 160.542 x 72.9 um

The partition came out above its estimate of 27,000 cells because the single-path delay feedback
FFT keeps 31 words of delay in flops (about 1,540 flops), and because of the flow's mapping. The
flow runs Yosys's generic synthesis with ``-noabc`` and then maps the cells with ABC's speed
script at the core period, which gives about 7,100 cells more than a plain Yosys run with ABC.
Its area grows further because every flop takes scan flop area. The top came out below
its estimate of 14,000 cells, because it holds only the control, the merge and three SRAMs. The
counts are in Results.

The column arrangement then fixes the top. With a partition die of height h and width w, the top
is 4h + 46 um tall (three 12 um channels and 5 um margins at the north and south edges) and
w + 57 um wide (the 10 um strip, the 12 um channel and the 35 um column). The partition gives a
top of 217.542 x 337.6 um, 1.55 times as tall as wide. The top logic and its 1,765 um^2 of macros
use only part of the east column's 11,800 um^2, so the column is set by the SRAMs' width
(16.7 um) and the partition column's height, not by the logic.

Partition arrangement
~~~~~~~~~~~~~~~~~~~~~

Inside a partition the data flows west to east. The lane receiver and the elastic buffer sit at
the west edge with the lane pins, and the output stage and every core-side pin sit at the east
edge. The five macros line the partition's south and north edges in data-flow order. The two FIR
delay lines face each other at the west end, one on each edge. The FFT delay and the reorder
buffer follow on the south edge, and the equalizer SRAM on the north edge towards the east end.
Every macro's pin edge faces the logic that uses it, and the flow chooses the orientation that
achieves this.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - pins
     - count
   * - west
     - ``lane_clk``, ``lane_rst_n``, ``lane_data``, ``lane_sync``
     - 68
   * - east
     - ``core_clk``, ``core_rst_n``, the scan ports and every other port
     - 296

The east pins sit on M4 alone, at most one per track, spread over the 72.9 um edge, which offers
about 1,400 tracks. The four copies are placed in the same orientation, so their pins are
identical.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 12 70 18

   * - edge
     - ports
     - count
   * - west
     - ``laneN_clk``, ``laneN_rst_n``, ``laneN_rx_data[63:0]``, ``laneN_rx_sync[1:0]``, lane 0
       southmost, each group at its partition's height, and ``scan_out[4N]`` just north of lane N
     - 4 x 69
   * - east
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast``, ``core_clk``,
       ``core_rst_n``, at mid height; ``scan_in[4p + 3:4p]`` and ``scan_out[4p + 3:4p + 1]`` of
       partitions 1 and 3 at their partition's scan pins and of partition 2 just north of the
       stream output, with ``scan_out[16]`` and ``scan_in[17]``
     - 99
   * - north
     - ``hclk``, ``hresetn``, the AHB-Lite ports, ``align_strobe``, and west of them
       ``scan_out[17]``, ``scan_in[18]``, ``scan_out[18]``
     - 119
   * - south
     - ``scan_in[3:0]`` and ``scan_out[3:1]`` at partition 0's scan pins, then ``scan_en``,
       ``test_mode`` and ``scan_in[16]`` over the east column
     - 10

Every scan port stands beside the partition or region its chain runs through. In func mode a scan
port keeps only 40% of its chain's clock period (356 ps on the core clock). In the second build
(r11) all scan ports stood on the south edge under the east column, and the 290 um path from
``scan_in[15]`` to partition 3 missed the flat timing check by 15.7 ps. Partition p's scan pins
sit at the south end of its east edge, so its ports now stand on the south edge for partition 0
and on the east edge, about 47 um from the pins, for the others. The lane chains end in the lane
port registers in the west strip, so ``scan_out[4p]`` stands on the west edge. The top's two core
chains split near mid height, where ``scan_out[16]`` and ``scan_in[17]`` stand.

Each level has a pin table (``flow/chn_part/pins.tsv`` and ``flow/degu_chn/pins.tsv``) with one
row per port or bus range: its edge, its order along the edge, its layer and pitch, and the span
over which its group of rows is spread. The floorplan places the pins from the table, and the
floorplan check fails a placed pin that leaves its edge, layer, span or order.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and own those layers inside their outline. The top routes on M1 to
M7, crosses the partitions only on M7, and uses M8 and M9 for power. Partitions have M1 rails
with M2 followpins, M5 and M6 straps, and their power pins on M6. The partition's M5 straps were
0.216 um wide at a 5.4 um pitch in the second build (r10): at 0.12 um the FFT delay SRAM had
dropped 1.16% at sign-off, and the wide straps brought it to 0.75%. Their vias onto the SRAMs' M4
supply pins, though, have M4 shapes 0.096 um tall, which break M4.W.3. The fix is 0.12 um straps
at a 2.7 um pitch (commit 5e6dbd2), whose static trial read 8.0 mV at that macro against 11.8 mV
for the wide straps and 18.3 mV for the first grid. It has reached global route in a trial (r13)
and joins the build once it is routed and signed off. The top adds M7 straps over
the partitions and M8 and M9 straps fed from the chip's bump array. The static IR drop limit of 3%
per rail is shared as 2% for the top's grid and 1% inside a partition, because the drops add. At
IR analysis each two-port macro counts 1.8 mW and each single-port macro 1.2 mW on top of what
its Liberty states. The IR figures are estimates, because the SRAM views exist for the typical
corner only. SLVT cells may be at most 25% of the cells.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a logic fix after tape-out can be made in metal alone. They
take about 1% of each level's standard-cell area in release 1.0 and come in identical clusters of
15 cells (1.75 um^2, three rows of at most 2.2 um). The logic uses RVT like most of the design's
logic, and the flops LVT like every register. The library has no 2:1 mux, so an AO22 with a spare
inverter on its select serves as one.

.. list-table:: Cells of one spare cluster
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - inverter
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - buffer or repeater
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - gating
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - complex gates
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - compare, parity
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 2:1 mux
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - register, no scan
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ties every input of the cluster low, the flops' clock and data included

.. list-table:: Spare cells per level
   :header-rows: 1
   :widths: 16 22 14 12 12 12 12

   * - level
     - standard cells in 1.0
     - ``SPARE_AREA``
     - clusters
     - cells
     - area
     - nearest clusters
   * - ``chn_part``
     - 5,442 um^2
     - 54.4 um^2
     - 31
     - 465
     - 54.2 um^2
     - 10.5 um
   * - ``degu_chn``
     - 1,259 um^2
     - 12.6 um^2
     - 7
     - 105
     - 12.2 um^2
     - 78.9 um

``flow/scripts/spare_cells.tcl`` adds the clusters after global placement, once the scan chains
are stitched. A cluster may stand wherever its box, with 1 um and one row of margin, lies wholly on
rows and at least 3 um beyond the halo of every macro and partition, which keeps it out of the
pin access in front of an SRAM. Over these places the script spreads the clusters by Lloyd's
iteration, so each one serves an equal share of the standard-cell area. At the top that puts four
in the east column, one in the lane strip and two in the channels between partitions. Detailed
placement legalizes them, which moved them by 1.9 um at most in the partition, and the detail
placement hook then fixes them (FIRM), so that neither the tree nor repair nor an ECO moves them.
The partition's figures come from its place stage at commit 4fb556a, and the top's from the
script run on the placed top of release 1.0 and legalized there (0.65 um at most).

Every output is left open. The logic and the tie are dont_touch, so that repair neither removes
nor resizes them. The flops are not, because the tree builder stops on a dont_touch register, and
with their clock pins tied no tree takes them. The cells are named ``spare_NN_KIND`` after their
cluster (``spare_07_nand1``, ``spare_07_flop0``, tie ``spare_07_tie`` on net ``spare_07_low``),
and the scan stitch and both scan checks leave them out by that prefix. The floorplan check fails a
spare that is not FIRM, logic or a tie without dont_touch, a flop with it, an input that is not on a
spare tie, a tie that drives anything else, a connected output, and a total area more than 20% off
``SPARE_AREA``.

OpenSTA's ``check_setup`` counts the tied clock pins of the spare flops as unclocked register
pins (62 in the partition, 14 at the top), so the floorplan check, which reads it, leaves them out
by name. Sign-off's constrained check does not count them: its early run on the partition's global
placement found no register clock pin without a clock. Structure, equiv and crossings passed on
the placed partition and on the placed top with spares, none of them naming a spare, so the
sign-off configurations list none.

Coefficient broadcast
---------------------

One SRAM in the top feeds the FIR multipliers of all four partitions, and the specification fixes
the path at five core cycles at most from the address to the multiplier operand. We use exactly
five, so there is no spare stage.

.. list-table:: Broadcast stages (cycle 0 is the address register)
   :header-rows: 1
   :widths: 10 40 14 36

   * - edge
     - register
     - place
     - hop before it (estimate)
   * - 1
     - SRAM address latch
     - east column
     - address register beside the macro, about 180 ps
   * - 2
     - SRAM output register
     - east column
     - SRAM access 240 ps (218 ps typical plus the 10% derate), about 320 ps in all
   * - 3
     - distribution register, one per partition
     - channel east of the partition
     - up to 160 um from the SRAM to partitions 0 and 3, about 400 ps
   * - 4
     - partition input register
     - partition east edge
     - about 15 um, about 190 ps
   * - 5
     - FIR operand register
     - FIR, west part of the partition
     - about 100 um, about 340 ps

Each hop has 889 ps less 27 ps of uncertainty and the OCV derate. We count about 100 ps for the
launching flop and the setup, and about 1.8 ps per um for a repeated M4 or M5 route at the slow
corner. The longest hops use about half the cycle, which leaves room for a detour around a
macro. These are hand estimates for the 139 x 62 um partition planned before synthesis, and the
SRAM access rests on the typical-only SRAM view. The placed partition meets setup (Results), but
nothing has been routed yet.

The bundle follows the schedule under Fixed timings. ``coef_valid`` is 1 only in the first of the
two cycles in which a word is at the pins, ``coef_first`` marks branch 0 and ``coef_keep`` carries
the frame's keep decision. ``dp_run`` changes at the pins together with branch 0 of the boundary
frame and goes straight into the partition's gate enable flop (see Readout window). The control
bits of the bundle follow this schedule in every slot while the top is ``ALIGNED`` and are 0
otherwise. ``coef_word`` carries coefficients only for
frames that run, because the word registers are gated with the datapath, and is not specified
otherwise. Inside the partition the word passes exactly two registers, its input register at the
east edge and the FIR operand register.

The alignment count takes the same two top registers and the partition's input register. Its
last hop is the longest inside a partition. The compare result must reach the read side at the
west edge, about 150 um away in the placed partition, within one cycle together with a 10-bit
equality compare. We estimated about 460 ps for the 120 um of the planned outline.

Elastic buffer depth
--------------------

Eight entries are the smallest power of two that holds the worst case, and the read side judges
fill correctly to within one word.

At the release compare the earliest lane (22 counts ahead of R, see the example above) has seen
its marker and five words. After the marker is discarded it has up to seven words waiting just
before each pop, and the latest lane has one. The fill just before a pop therefore lies between 1
and 7 words in every legal case. The eighth entry takes the word that the write side has written
but the read side has not yet seen. A lane that drifts beyond its margin shows an eighth word,
and the read side reports an overflow within three cycles, before the next write could
overwrite an unread entry.

A deeper buffer would not add margin on the underflow side, which is set by the first pop. It
would only let the earliest lane drift further, at the cost of 49 flops per entry and per
partition.

Crossings and timing exceptions
-------------------------------

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 34 38 28

   * - crossing
     - scheme
     - bound
   * - write pointer, lane to core
     - 4-bit Gray code, ``sync_2ff``
     - 800 ps, 150 ps bit spread
   * - elastic-buffer entries, lane to core
     - held stable, qualified by the synchronized write pointer
     - 800 ps
   * - realign request, core to lane
     - level, ``sync_2ff``, four-phase
     - 800 ps
   * - realign acknowledge, lock, lane fault, lane to core
     - level, ``sync_2ff``
     - 800 ps
   * - register request, hclk to core
     - level, ``sync_2ff``, four-phase, address and data held
     - 800 ps
   * - acknowledge, read data, error, core reset status, core to hclk
     - level, ``sync_2ff``, data held
     - 800 ps
   * - resets into each domain
     - ``reset_sync``
     - 800 ps

Every crossing has a ``set_max_delay -ignore_clock_latency`` of 800 ps and a false path for hold,
and nothing else. The Gray pointer bits must also arrive within 150 ps of one another at both
corners. There are no multicycle paths and no false paths inside a clock domain. A held bus is
safe because its data settle within 800 ps while its qualifier takes at least one full cycle of
the receiving clock to pass its synchronizer.

Scan
----

Every flop except the first two flops of each ``reset_sync`` is a scan flop. Chains never mix
clock domains and never end on a synchronizer's first stage. Each partition has four chains, one
on ``lane_clk`` and three on ``core_clk``. The top has two chains on ``core_clk`` and one on
``hclk``, and each lane port register trails its partition's lane chain. That gives 19 chains at
the top.

.. list-table:: Scan chains at the top, with their flops after placement
   :header-rows: 1
   :widths: 16 60 24

   * - chain
     - contents
     - flops
   * - 4p
     - partition p's lane chain (535 flops), then lane p's port register (66, ``lanep_clk``)
     - 601
   * - 4p + 1
     - partition p's first core chain
     - 1,521
   * - 4p + 2, 4p + 3
     - partition p's other core chains
     - 1,522 each
   * - 16, 17
     - the top's core chains
     - 616 each
   * - 18
     - the hclk chain
     - 125

The partition's four chains were traced in the placed partition and shifted through in
simulation by ``checks/scan_shift.py``. The top's lengths are those of its placed database.

In RTL, partition p's ``scan_in[k]`` is the top's ``scan_in[4p + k]`` and its ``scan_out[k]``
drives the top's ``scan_out[4p + k]``. Every ``scan_out`` is driven by 0 in RTL, because the chains
are stitched in layout. Chain 4p keeps the top's ``scan_in[4p]`` on partition p's ``scan_in[0]`` as
in RTL and takes the lane port registers after the partition's ``scan_out[0]``, so layout rewires
only the top's ``scan_out[4p]`` and every partition input stays wired as in RTL. The kit's scan replacement does not work on ASAP7, so scan flops are
swapped in by an odb script after floorplan and stitched after global placement. In
``test_mode`` every clock gate is transparent through its test enable and every reset
synchronizer is bypassed. The SRAM contents are not kept through a scan shift.

The order of the flops in a chain follows the clock tree. SDFHx1 only has QN, with 27 to 36 ps
from clock to output and a scan input hold time of 2 to 8 ps at the fast corner, so a link
between two flops on one leaf keeps about 10 ps after the 8 ps hold uncertainty. A link between
two leaves also sees their skew and takes hold buffers. The stitch therefore takes the flops of a
domain by the net at their clock pin, one gate output or root net after another with the nearest
end first, and orders the flops of each net along the curve on which the tree builder sorts sinks
before it cuts them into leaf clusters. Detailed placement moves the flops enough to shift some
cluster boundaries, so once the tree is built and trimmed the flops inside each chain are
gathered by their real leaf, and the hold repair runs after that. A chain keeps its flops, its
first and last flop and its length. The figures below are for the partition, from 1.0's database
and from a rebuild of its placement and clock tree with this order, both at the end of the cts
stage.

.. list-table:: Scan links of the partition across clock leaves (5,096 links)
   :header-rows: 1
   :widths: 40 20 20 20

   * - order
     - links across leaves
     - hold buffers
     - scan wire, flop to flop
   * - 1.0, serpentine over the die
     - 3,260
     - 6,392
     - 10,968 um
   * - by leaf from global placement, before the gathering
     - 1,421
     - not repaired
     - 9,406 um
   * - then gathered by leaf after the tree
     - 438
     - 5,525
     - 10,030 um

In that rebuild, which still repaired hold to release 1.0's 20 ps, most of the remaining hold
buffers sat on links inside one leaf (2,978 such links took 3,221 buffers), since such a link
keeps about 10 ps. The margin is the subject of the next section. The top was not rebuilt with
this order alone. Gathering the chains of 1.0's top by leaf alone, on its
clock tree database, takes its links across leaves from 896 to 159 of 1,614.

Hold repair
-----------

Hold is repaired twice. Before routing, the flow repairs it to 8 ps on estimated parasitics, after
the clock tree and again at global route. After detailed routing, the ECO stage extracts the
routed level and repairs hold again at SS, FF and TT, to 12 ps in the partition and 8 ps at the
top (``flow/scripts/hold_repair.tcl``). Only hold repair may use the RVT delay cells
``HB1xp67`` to ``HB4xp67``, which the platform bars from every other step.

The pre-route margin comes from the scan links, which are most of the partition's endpoints. Two
LVT scan flops on one clock leaf at FF have 27.9 to 34.3 ps of clock to QN against an SI hold time
of -2.8 to 6.8 ps and 8 ps of hold uncertainty. Without its hold buffers, such a link read 10.9 ps
at worst and 18.1 ps as a median in release 1.0's routed partition (r29). A margin under 10 ps
therefore gives none of these links a buffer, while release 1.0's 20 ps gave 1,037 of the 1,836
same-leaf links one or more. From the global route estimate to the extracted route, the scan and
register endpoints lost 1 ps on average (17 ps at worst), so the 8 ps margin holds for almost all
of them. The SRAM inputs and the input ports lost 9 and 12 ps on average, which the routed repair
takes up where it is needed.

The routed margins start from sign-off's goal of +5 ps. The flow's routed reading equals
sign-off's to within 0.05 ps on every endpoint (r29). A partition's registers read 4 to 6 ps less
hold in flat timing at the top than alone, because the top's tree adds its own derated path, so
the partition is repaired to 12 ps and the top to 8 ps.

The SRAM inputs are a class of their own. Their typical-only views give each input a hold time
of 50 ps, and the clock pins of the SRAMs arrive at FF about 37 ps after the registers that feed
them, once the 5% derates are counted (r29: 173 ps at the launching registers, 210 ps at the
SRAM). Setup has room for an earlier SRAM clock, with 227 ps at the worst SRAM input and 358 ps
at the worst SRAM output at SS. We keep the SRAM clock pins on the register tree as they are and
give each input the fewest cells that reach its hold, which the delay cells allow. In release 1.0
the 281 SRAM inputs with hold buffers carried 1,103 buffers in the partition.

The top's ECO stage also reads input slew on the same extracted parasitics (``flow/degu_chn/eco.tcl``).
The top's edge nets run up to 110 um from one driver to the partitions' pins, and the placement
estimate reads them short: in the first routed top of release 1.2 (r31) one INVx2 drove two
buffer inputs at 320.5 and 320.3 ps at SS, over the cells' max_transition of 320 ps, against a
flow margin of 20% that had been met on the estimate. Every input over 288 ps (the limit less
10%) gets its driver raised to the next drive of the same function and threshold voltage, so the
cell keeps its place and only its own nets route again. Inputs driven by a partition's output
cannot be raised from the top and are reported; they stop the stage only over the limit itself.
The partition's routed inputs met the limit in sign-off (r30) and have no such step.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - item
     - figure
   * - sample rate per feedline
     - 281.25 MHz x 2 = 562.5 MS/s, one sample per 2 core cycles
   * - frame
     - 64 samples, 128 core cycles (113.8 ns)
   * - elastic buffer
     - 8 entries x 49 bits, fill between 1 and 7 words before a pop
   * - release after the last marker
     - at most 8 core cycles
   * - first pop after the compare
     - 6 cycles, margin 2 to 3 cycles for the latest lane
   * - allowed phase drift after alignment
     - at least 2 core cycles either way, x + 2 later and 24 - x earlier for a lane aligned at
       R - A = x
   * - coefficient broadcast
     - 5 cycles from address to operand, longest hop about 400 ps of 889 ps (estimate)
   * - FFT one- and two-word loops
     - single cycle, about 570 ps for the adder and input multiplexer (estimate)
   * - delay lines and FFT delay, per sample slot
     - one read and one write each
   * - reorder buffer, per frame of 64 slots
     - 64 writes and 65 reads
   * - equalizer SRAM and coefficient store, per sample slot
     - one read and one cycle free for register accesses
   * - macros
     - 23 (5 per partition, 3 in the top)
   * - core insertion
     - aim 560 ps against 595 ps (measured under Results)
   * - idle standard-cell power
     - at most 15% of full load (estimated 5 to 10%, measured under Results)
   * - static IR drop
     - 2% top grid plus 1% partition, 3% in all (measured under Results)

Results
-------

These are the figures of the third routed build of both levels (run records r17 and r18 in
runs/), which the build r21 repeats for the partition byte for byte and for the top with its far
clock pins moved before global routing, and the release build r25 repeats with the partition's
hold ECO, with earlier builds' where a row says so. Timing figures are sign-off's, with extracted
parasitics and 5% derates, unless the row names the project's own flat check.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - item
     - figure
     - source
   * - output throughput
     - 2,000 channel samples per 1,000 core cycles
     - bench run workload
   * - strobe to first output beat
     - 751 core cycles at R = 64 (752 at R = 65), the same on every reset and arrival phase
     - bench runs workload and deskew
   * - partition cells
     - 32,231 with 5,100 flops, 5,623 um^2 without the macros (estimate 27,000, limit 54,000)
     - flow synthesis
   * - partition cells, mapped with ABC
     - 25,124
     - Yosys, flat
   * - top's own cells
     - 6,018 in the flow, 4,353 with ABC (estimate 14,000, limit 28,000)
     - flow synthesis, and Yosys flat with the partitions as black boxes
   * - unit cells
     - ``pfb_fir`` 4,297, ``fft64`` about 10,200, ``frame_reorder`` 108, ``leak_eq`` 9,747
     - Yosys, flat, RVT cells
   * - partition placement
     - worst setup slack +38 ps, utilization 54.2%, SLVT 12.3% of the cells
     - flow placement, ``checks/slvt_utilization.py``
   * - top placement
     - worst setup slack +132.3 ps, at ``scan_out[11]``, with the scan ports beside their
       partitions (-36 ps at ``scan_out[17]`` with every scan port on the south edge, r03),
       utilization 69% with the partitions counted as blocks
     - flow placement, r14
   * - partition, routed
     - sign-off passes: setup +29.9 ps at SS, hold +0.7 ps at FF (an SRAM data input; +4.0 ps
       with the ECO's six delay buffers in r25), port
       registers within 24.3 ps of their mean, worst slew 0.259 ns, IR drop 0.53%, 21.2 mW in the
       workload run, 59.9% utilization, SLVT 10.4% (r10: hold +9.8 ps, IR drop 0.75%)
     - r17, sign-off of chn_part, ``make checks-slvt``
   * - top, routed
     - sign-off passes: setup +61.9 ps at SS, hold +1.4 ps at FF (``align_strobe``), worst slew
       0.297 ns, clock slew 49.8 ps at TT, IR drop 0.88%, 91.9 mW, 69.2% utilization with the
       partitions, SLVT 9.8% (r18 missed one clock pin at 92.0 ps, 112 um from its leaf buffer)
     - r21 and r25, sign-off of degu_chn, ``make checks-slvt-degu_chn``
   * - core insertion and skew, flat
     - insertion 536.1 ps to the top's registers and 467.1 to 527.6 ps into the partitions at
       SS (limit 595 ps, aim 560 ps); skew 47.0 to 47.1 ps within a partition (limit 80), 60.5 ps
       across the partitions, 63.0 ps within the top (limit 80) and 69.0 ps across all core sinks
       (limit 100). r11 had 614.7 ps and 123.6 ps.
     - ``make checks-clocks``, r21
   * - lane and hclk insertion and skew, flat
     - lanes 182.3 to 220.0 ps with at most 37.4 ps of skew, hclk 154.5 to 163.6 ps with 9.1 ps
     - same
   * - Gray pointer buses, flat
     - bit-to-bit spread 5.0 ps at SS, delay 117.9 ps
     - ``make checks-gray``, r18
   * - flat timing
     - every mode at SS and FF passes; worst setup +29.9 ps (func SS), worst hold +0.7 ps (func FF)
     - ``make checks-flat``, r18
   * - idle standard-cell power
     - 7.79% (9.297 mW idle against 119.372 mW at full load, SRAMs left out; limit 15%), r21
     - ``make checks-power``, gate-level runs idle and workload on the final netlists

RTL freeze
----------

The RTL is frozen from commit 034ec1d, which adds this section. The routed runs call for layout work
only (hold, slew, clock skew and supply drop), and the bench changes since the first landing
sharpen tests without touching the design. A later RTL change needs a reason from a report, the
review table or a failing test, named in its commit.
