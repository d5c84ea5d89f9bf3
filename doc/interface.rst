DCU interface
=============

The DCU has two 128-bit AXI4-Stream ports on clk_core, a valid-only
telemetry input on clk_tel, three sideband outputs and the scan port. This
note gives what is seen at the ports and in the registers, fully enough to
verify the block from. Numbers and field layouts of the function itself are
in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 666.6 ps (release 2.1, the 1.35 GHz grade: 740.7 ps)
   * - clk_tel
     - in
     - 1
     -
     - telemetry clock, 5.0 ns, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - clk_core domain reset, active low
   * - rst_tel_n
     - in
     - 1
     - async
     - clk_tel domain reset, active low
   * - s_axis_tdata
     - in
     - 128
     - clk_core
     - eight raw pixels, or a configuration beat
   * - s_axis_tuser
     - in
     - 2
     - clk_core
     - bit 1: configuration beat, bit 0: first beat of a frame or packet
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - last beat of a row or of a packet
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - beat valid
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - beat accepted, registered
   * - m_axis_tdata
     - out
     - 128
     - clk_core
     - eight corrected pixels, or a response beat
   * - m_axis_tuser
     - out
     - 2
     - clk_core
     - the request beat's TUSER
   * - m_axis_tlast
     - out
     - 1
     - clk_core
     - the request beat's TLAST
   * - m_axis_tvalid
     - out
     - 1
     - clk_core
     - beat valid
   * - m_axis_tready
     - in
     - 1
     - clk_core
     - downstream ready
   * - tel_data
     - in
     - 32
     - clk_tel
     - telemetry word
   * - tel_valid
     - in
     - 1
     - clk_tel
     - word valid, no handshake
   * - sb_busy
     - out
     - 1
     - clk_core
     - arming, frame, drain or drift update in progress: registered high at the edge that enters ARMING, one edge after the start beat is inspected, and registered low at the edge that registers the sb_frame_done pulse; after a short frame it stays high through RESUME into the next frame
   * - sb_frame_done
     - out
     - 1
     - clk_core
     - one-cycle pulse when a frame is completed (drift update ended, or drain ended with DRIFT_EN clear)
   * - sb_error
     - out
     - 1
     - clk_core
     - sticky error flag, cleared by ERROR_CLEAR or reset
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in func
   * - test_mode
     - in
     - 1
     -
     - test mode, 0 in func
   * - scan_in
     - in
     - 32
     - clk_core, clk_tel
     - scan chain inputs, chain 31 on clk_tel
   * - scan_out
     - out
     - 32
     - clk_core, clk_tel
     - scan chain outputs, tied low in the RTL

All outputs come from registers. Every control output (the valid, ready and
sideband outputs) is 0 while its domain is in reset, from the edge after the
first one at which the logic samples its reset (section "Reset entry"), and
s_axis_tready one edge earlier. m_axis_tdata, m_axis_tuser
and m_axis_tlast are only meaningful while m_axis_tvalid is high. No port
accepts a transfer while the logic behind it is in reset. The timing budgets are those of the specification: 300 ps of input
delay on the s_axis inputs and m_axis_tready, 335 ps of output delay on the
m_axis outputs and s_axis_tready, 2.5 ns on tel_data and tel_valid. We give
the sideband outputs 335 ps as well. The scan ports (scan_en, scan_in and
scan_out) have 1.0 ns outside the block in both modes, against the clock of
their chain (scan_en against both clocks). Shift mode checks their setup
and hold at 250 MHz. Functional mode holds scan_en at 0 and checks only the
hold of scan_in and scan_out, since nothing captures them there. All
budgets count from the mean clock arrival at the block's registers.

While the block has no work, it stops the clock of all but a few registers
that watch the ports and the telemetry crossing. Nothing of this shows at the
ports: every port behaves cycle for cycle as with the clocks running. Outside
a frame s_axis_tready rises in the cycle after a beat is first presented,
after any length of idle time, telemetry words are taken as at full rate,
a reset acts in the same cycles, and registers, tables and the coefficient
store keep their contents across idle time.

Reset entry
-----------

rst_core_n passes a two-flop synchronizer and a two-register reset tree, so
the clk_core logic samples its reset four edges after the port. We count
clk_core rising edges: E1 is the first edge that samples rst_core_n low and
R1 the first edge that samples it high again. The logic behind s_axis and
m_axis samples its reset at E5 and at every edge up to and including R4, and
is out of reset from R5 on. An output's value "at" an edge is the one that
edge samples, registered at the edge before. The block (release 2.1's
hand-off and release 3.0) clears s_axis_tready one edge ahead of the reset,
so that no beat completes its handshake at an edge at which the logic
samples its reset.

.. list-table::
   :header-rows: 1

   * - edges
     - s_axis_tready (release 2.1's hand-off and release 3.0)
     - s_axis_tready, release 2.0 and release 2.1's frozen RTL
   * - E1 to E4
     - as without the reset
     - the same
   * - E5
     - low
     - may be high, as registered at E4; a beat presented then completes its handshake and is dropped
   * - E6 to R5
     - low
     - low
   * - R6 on
     - as after power-up; a beat held through the reset is taken at R6 at the earliest
     - the same

m_axis_tvalid and the sideband outputs are low from E6 to R5 in both
releases. At E5 m_axis_tvalid still shows the beat registered at E4, which
completes its handshake if m_axis_tready is high. Every accepted beat that
has not reached the output register by E4 is dropped, and so is every beat
waiting in the output queue, since the reset at E5 clears the pipeline. This holds for rst_core_n alone and
with rst_tel_n, in every sequencer state. rst_tel_n alone does not touch
s_axis. No other port or cycle differs between the two releases.

Beat kinds
----------

.. list-table::
   :header-rows: 1

   * - TUSER
     - kind
   * - 01
     - start of frame: the frame's first pixel beat
   * - 00
     - pixel beat
   * - 11
     - configuration header: first beat of a packet
   * - 10
     - configuration data beat

TLAST marks the last beat of each row (every 40th pixel beat) and the last
beat of each packet. On pixel beats the block does not check it and passes
it through to the output beat. A packet ends at its first beat with TLAST
set, and a header with TLAST set is a packet of one beat.

Every accepted beat that is not dropped gives exactly one output beat, with
the input beat's TUSER and TLAST, L = 8 cycles after its acceptance when the
output is ready (the fixed-latency rule of the specification, with the
reaction time R = 4). Output beats leave in the order of their input beats.
Only a beat held on m_axis (m_axis_tvalid high and m_axis_tready low at an
edge) stops the input, so a sink may hold m_axis_tready low until it sees
m_axis_tvalid.

Pixel output
------------

An output pixel beat holds the corrected pixels ``y`` of the input beat's
eight pixels in the same positions. The arithmetic is the specification's.

Configuration packets
---------------------

Header beat fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 15:8
     - register address
   * - 63:32
     - register write data
   * - 112:96
     - start index (pixel index for the store, table index for the tables)

Other bits are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - data beats
   * - 1
     - REG_WRITE
     - none; data beats that follow are answered with zero data
   * - 2
     - REG_READ
     - none; as above
   * - 3
     - STORE_WRITE
     - data beat n writes pixel indices ``s + 3n``, ``s + 3n + 1``, ``s + 3n + 2`` from bits 38:0, 77:39 and 116:78
   * - 4
     - STORE_READ
     - data beat n reads those three indices
   * - 5
     - TABLE_WRITE
     - data beat n writes table index ``s + n`` from bits 63:0
   * - 6
     - TABLE_READ
     - data beat n reads table index ``s + n``

Response header beat: bits 3:0 echo the opcode, bits 7:4 hold the status,
bits 15:8 echo the register address, bits 63:32 hold the register's value
(REG_READ: the value read, REG_WRITE: the value written), bits 112:96 echo
the start index, and other bits are 0.

Response data beat: STORE_WRITE and TABLE_WRITE echo the written bits
(116:0 and 63:0), STORE_READ returns the three words in bits 38:0, 77:39 and
116:78, TABLE_READ returns the entry in bits 63:0, and other bits are 0. An
index past the end (pixel index above 81,919, table index above 511) is
neither written nor read and its field in the response is 0.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - when
     - effect
   * - 0
     - OK
     -
     - done
   * - 1
     - REFUSED
     - STORE or TABLE opcode while a frame is in progress
     - nothing written, data responses 0, sb_error
   * - 2
     - BAD_OPCODE
     - opcode 0 or 7 to 15
     - nothing done, data responses 0, sb_error
   * - 3
     - BAD_ADDRESS
     - register address not in the map, or a start index past the end
     - nothing done, data responses 0, sb_error

Status is decided from the header alone, in the order BAD_OPCODE, REFUSED,
BAD_ADDRESS. The register address is checked only for register opcodes and
the start index only for store and table opcodes. REG_WRITE echoes the
request's bits 63:32 as given, and bits 63:32 of the response are 0 when the
status is not OK and for store and table opcodes. A data index that runs
past the end inside a packet stops there, so a long packet never wraps to
index 0. A header inside an open packet ends that packet and starts a new
one, without an error.

Registers
---------

Registers are 32 bits wide, addressed by word. A register write takes effect
at the next arming: each frame uses a snapshot of the registers taken at its
arming, and its drift update uses the same snapshot. A frame that a start
marker opens inside another frame takes its snapshot at the marker, within
the bounds given under "Outcomes where requests meet". A read returns the
value last written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0xDC010000 + LANES
     - block identity and lane count
   * - 0x01
     - CTRL
     - RW
     - 0x00000007
     - [0] DRIFT_EN, [1] SCENE_EN, [2] BLEND_EN
   * - 0x02
     - STATUS
     - RO
     - 0
     - [0] busy, [1] error, [2] calibration valid, [3] shutter flag pending, [15:8] first error code since clear, [31:16] frames completed (wraps)
   * - 0x03
     - ERROR_CLEAR
     - WO
     -
     - any write clears sb_error and the error code; reads 0
   * - 0x04
     - DIE_REF
     - RW
     - 0
     - [13:0]
   * - 0x05
     - HOUSING_REF
     - RW
     - 0
     - [13:0]
   * - 0x06
     - FILTER
     - RW
     - 0x00000033
     - [2:0] die filter shift, [6:4] housing filter shift
   * - 0x07
     - EDGE_THR
     - RW
     - 0x00000040
     - [7:0]
   * - 0x08
     - BLIND_LEVEL
     - RW
     - 0
     - [15:0]
   * - 0x09
     - GAINS
     - RW
     - 0x0001F444
     - [3:0] KB, [7:4] KS, [11:8] KC, [16:12] SMOOTH_LIMIT
   * - 0x0A
     - TERMS_A
     - RO
     - 0
     - [11:0] T1, [27:16] T2 of the last arming
   * - 0x0B
     - TERMS_B
     - RO
     - 0
     - [11:0] T3 of the last arming
   * - 0x0C
     - TEMPS
     - RO
     - 0
     - [13:0] newest die temperature, [29:16] newest housing temperature

Unused bits read 0, and writes to RO registers are ignored without an error.
A frame is completed when its drift update ends, or at the end of DRAIN when
DRIFT_EN is clear.

Error codes
~~~~~~~~~~~

STATUS[15:8] keeps the first error since the last clear. Each error sets
sb_error at the edge after the beat that caused it was accepted, and an
ERROR_CLEAR write acts at the same point. A STATUS read returns the error
state one cycle and the busy, calibration, shutter and frame-count state two
cycles after its request was accepted. Reads keep stream order all the same,
because a start of frame presented behind a configuration beat begins arming
only once that beat has passed the configuration unit. The exception is a
read accepted in the cycle before the acceptance of a start marker inside a
frame: it returns TERMS_A, TERMS_B and STATUS[3] as after that marker's
arming. Where one beat both breaks a packet and strays or ends a frame,
PACKET_BREAK is recorded.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - REFUSED
     - store or table access inside a frame
   * - 2
     - BAD_OPCODE
     - unknown opcode
   * - 3
     - BAD_ADDRESS
     - unmapped register or start index past the end
   * - 4
     - SHORT_FRAME
     - start marker inside a frame
   * - 5
     - STRAY_BEAT
     - a pixel beat outside a frame, or a data beat outside a packet; the beat is accepted and dropped
   * - 6
     - PACKET_BREAK
     - a start marker or a pixel beat inside a packet; the packet ends there

Telemetry
---------

A word is captured at every clk_tel edge with tel_valid high, up to one word
at every edge (full rate), and none is lost outside resets. The newest temperatures are
taken at each arming: a word captured at least 40 clk_core cycles before the
start beat is first presented is taken into account, and words captured
later may or may not be. For a frame opened by a start marker inside a
frame the bound is 64 cycles before the marker's acceptance. A word with bit 28 set sets the sticky shutter flag,
which the next arming consumes, so that frame becomes a shutter frame. The
flag is cleared at the edge that takes the snapshot, and a shutter word that
arrives at that edge stays pending for the following frame. Host table
writes do not change the calibration-valid flag. A register read shows a
word in TEMPS and STATUS[3] if the word was captured at least 40 clk_core
cycles before the read's header beat was accepted.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration packet inside a frame
     - accepted between pixel beats; register writes take effect at the next frame; responses leave in stream order between the pixel beats
   * - store or table access inside a frame
     - accepted, REFUSED, nothing written, sb_error
   * - any beat during arming, drain, the drift update or RESUME
     - waits (s_axis_tready low) until the state is IDLE or FRAME; then handled as at that state
   * - start of frame while busy
     - in FRAME: the marker is accepted, the running frame ends as SHORT_FRAME without drift update, and the marker is at once beat 0 of the next frame and leaves L cycles after its acceptance; that frame is armed at the marker (filter step, terms, snapshot and shutter flag) from the telemetry words captured at least 64 clk_core cycles and the register writes accepted at least 24 cycles before the marker's acceptance, while later ones may or may not be taken; s_axis_tready is low at the 17 edges after the marker's acceptance (RESUME); in ARMING, DRAIN or DRIFT: waits
   * - frame shorter than 10,240 beats
     - ended by the next start marker as above; beats already accepted are corrected and leave normally
   * - frame longer than 10,240 beats
     - the beats after the 10,240th are dropped as STRAY_BEAT until a start marker or header
   * - missing start (pixel beats at idle)
     - dropped as STRAY_BEAT until a start marker or header
   * - repeated start
     - the second marker ends the first frame as SHORT_FRAME and starts a new frame
   * - store write and read of one index in one packet stream
     - stream order: a read after a write of the same index returns the written word
   * - register write and read in one stream
     - stream order: the read returns the value written
   * - register write inside a frame
     - the running frame and its drift update keep the old value
   * - shutter word and arming in the same few cycles
     - the order is free: the flag is consumed by this arming or by the next
   * - telemetry at full rate
     - no word lost; the newest word is kept
   * - telemetry during either reset
     - dropped, and so may be words captured within 4 clk_tel cycles after rst_core_n rises; words captured later are kept
   * - rst_core_n alone in mid-frame
     - every clk_core control output is 0 from at most 6 cycles after the port falls; registers, calibration valid, the filter seed, the shutter flag and the FIFO return to reset; SRAM contents are kept, except that a store or table word written by a beat that the reset drops holds its old or its new value, and a drift update cut by the reset leaves each residual and each calibration slot old or new; the clk_tel side of the FIFO is also cleared
   * - rst_tel_n alone
     - the FIFO on both sides and the sticky shutter flag are cleared; the newest temperatures are kept; frames go on
   * - first access after a reset
     - a beat presented in the first cycle after rst_core_n rises waits until the block leaves reset and is taken at R6 at the earliest, then handled normally
   * - both resets together
     - as each alone; the block starts as after power-up, with SRAM contents kept
   * - beat, telemetry word or reset after idle time
     - handled in the same cycles as at any other time; a read after idle time returns what was written before it
   * - leaving test mode
     - memory contents are kept only if both resets were held low for 8 cycles of each clock before test_mode fell (integration notes); otherwise they are undefined

Integration rules (clocks, resets, SRAM loading, test straps) are in the
integration notes (doc/integration.rst).
