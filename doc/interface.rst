Motion estimator interface
==========================

This note gives what is seen at the pins, in the host packets and in the
registers of the motion estimator image. It is written to verify from.
The algorithm behind the vector words is in the specification.

Top-level ports
---------------

Every port is LVCMOS33. Pin numbers and banks are in the pin plan of the
implementation note and in the constraint file.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_osc
     - in
     - 1
     - own
     - 25 MHz oscillator, PLL reference only
   * - rst_button_n
     - in
     - 1
     - async
     - board reset, low active, asserts every domain except clk_usb
   * - vid_clk
     - in
     - 1
     - own
     - 74.25 or 74.176 MHz source clock
   * - vid_y
     - in
     - 10
     - vid_clk
     - luma and TRS words
   * - vid_c
     - in
     - 10
     - vid_clk
     - multiplexed chroma and TRS words, not used beyond the TRS check
   * - sdram_clk
     - out
     - 1
     - clk_sdram_out
     - SDRAM clock from an output DDR cell
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - 5
     - clk_sdram
     - command
   * - sdram_ba
     - out
     - 2
     - clk_sdram
     - bank address
   * - sdram_a
     - out
     - 12
     - clk_sdram
     - row and column address
   * - sdram_dqm
     - out
     - 4
     - clk_sdram
     - byte masks
   * - sdram_dq
     - inout
     - 32
     - clk_sdram
     - data
   * - usb_clk
     - in
     - 1
     - own
     - 60 MHz CLKOUT of the USB FIFO bridge, on the PLL input pin A2 of bank 0
   * - usb_d
     - inout
     - 8
     - usb_clk
     - FIFO data
   * - usb_rxf_n, usb_txe_n
     - in
     - 2
     - usb_clk
     - receive data available, transmit space available
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - out
     - 3
     - usb_clk
     - FIFO read, write and data bus turn-around
   * - usb_siwu_n
     - out
     - 1
     - usb_clk
     - send immediate, driven high
   * - usb_reset_n
     - out
     - 1
     - async
     - bridge reset, driven low while rst_button_n is low
   * - led
     - out
     - 8
     - clk_core
     - status (table below)
   * - spare
     - inout
     - 2
     - none
     - held as inputs with pull-down

.. list-table:: LED assignment
   :header-rows: 1

   * - LED (high is lit)
     - Lit when
   * - 0
     - PLL locked
   * - 1
     - video clock present
   * - 2
     - raster of the last field valid
   * - 3
     - estimating with two references
   * - 4
     - estimating with a single reference
   * - 5
     - a vector packet was lost since the last SDRAM reset
   * - 6
     - trace triggered
   * - 7
     - heartbeat, toggles every 64 estimator fields

The SoC block (me_estimator) takes the clocks and resets below. Its other
ports are the pin signals above, through their I/O registers. In the FPGA
image me_top drives rst_por_n from the power-on chain of me_clock_reset.

.. list-table:: SoC block clocks and resets
   :header-rows: 1

   * - Port
     - Function
   * - rst_por_n
     - power-on reset, low active, asynchronous. Low from power-up until after the clocks run, released at least eight clk_core cycles before any domain reset, never asserted again
   * - clk_core, rst_core_n
     - 50 MHz core clock and its reset
   * - clk_sdram, rst_sdram_n
     - 133.33 MHz SDRAM clock and its reset
   * - clk_video, rst_video_n
     - video clock and its reset
   * - clk_usb, rst_usb_n
     - 60 MHz USB clock and its reset

Each domain reset is low active, asserted asynchronously and released on
its own clock (specification, Resets).

Video input
-----------

The source sends 20-bit 4:2:2 with luma on vid_y and chroma on vid_c,
sampled on the rising edge of vid_clk. Each line carries EAV and SAV
timing reference codes on both buses: 3FF, 000, 000, XYZ. XYZ holds
1, F, V, H and four protection bits P3..P0 = V^H, F^H, F^V, F^V^H in
bits 9 to 2, and bits 1 and 0 are zero. H is 1 in EAV and 0 in SAV. A
code whose protection bits do not match is a raster violation. It hits the
line that a bad EAV ends, or the line of a bad SAV.

The estimator uses Y[9:2] of active luma samples only.

SDRAM
-----

The field memory is one 8M x 32 SDR SDRAM with 4 banks of 4,096 rows and
512 columns, run at 133.33 MHz with CAS latency 3 and burst length 1.
Commands follow the usual SDR command truth table. The controller issues
every command with CKE high after initialization. The address map is in
the specification.

USB FIFO host link
------------------

The bridge is an FT232H-style 245 synchronous FIFO. A byte moves only
on a rising edge of usb_clk at which both its strobe and the bridge's
flag are low. It is read with usb_rd_n and usb_rxf_n low, and written
with usb_wr_n and usb_txe_n low. The device takes the flags through
its input registers and drives the strobes from output registers, so
usb_rd_n and usb_oe_n may stay low for up to three usb_clk cycles after
usb_rxf_n rises, and usb_wr_n may be low at an edge where usb_txe_n is
high. usb_oe_n goes low one cycle before the first read of a burst.
The device never drives usb_d while usb_oe_n is low.

Inside the device, usb_clk only feeds a PLL, and the registers at the USB
pins run on its output. The device's outputs change shortly after a rising
edge of usb_clk, and its inputs are taken on the next rising edge after
the bridge launched them. usb_rd_n, usb_wr_n, usb_oe_n and usb_siwu_n go
high and usb_d is released as soon as the USB domain enters reset, even
while usb_clk is stopped.

The device holds usb_wr_n low for one cycle per byte and presents the
next byte only once it has seen whether usb_txe_n was low at the edge
that should have taken the byte before. A byte that was not taken is
presented again before any later one. The device therefore writes at
most one byte every three usb_clk cycles (20 MB/s), and it reads up to
one byte per cycle.

Host requests
~~~~~~~~~~~~~

Every request is 8 bytes. Multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - opcode: 0x52 read, 0x57 write; any other value is discarded with the next 7 bytes and counted in STREAM_STATUS
   * - 1
     - tag, returned in the response
   * - 2, 3
     - register byte address, a multiple of 4
   * - 4 to 7
     - write data, ignored for a read

Device packets
~~~~~~~~~~~~~~

Every packet from the device starts with a type byte. The vector and
trace packets are framed by their word count, so the host needs no
escape decoding.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Layout
   * - 0xD1
     - register response
     - type, tag, status, 0x00, read data (4 bytes)
   * - 0xD2
     - vector packet
     - type, 0x00, word count N (2 bytes, header included), N words of 4 bytes
   * - 0xD3
     - trace packet
     - type, 0x00, word count N (2 bytes, 10, or 1 for an empty dump), N words of 4 bytes

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done; a read returns the register's data and a write returns zero data. A write to a read-only register is answered with this status and has no effect.
   * - 1
     - the register's clock domain is in reset; a read returns zero and a write has no effect
   * - 2
     - no register at this address; a read returns zero
   * - 3
     - the register's domain entered reset while the access was in flight; a write may or may not have taken effect and a read returns zero

Every request gets exactly one response, in request order. Responses are
sent between packets, never inside a vector or trace packet.

Vector packets
~~~~~~~~~~~~~~

A field gives one vector packet per block row, in row order, followed by
one verdict packet. A block-row packet holds a header word and one vector
word per block, left to right. The verdict packet holds its header and
four cut words (next section).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - SEQ
     - estimator field sequence number, modulo 256
   * - 23
     - PARITY
     - F bit of the field
   * - 22:16
     - ROW
     - block row 0 to 67; 127 in the verdict packet
   * - 15:12
     - GEN
     - settings generation the field was captured with
   * - 11
     - VALID
     - row: the row's blocks were matched; verdict: the whole raster of the field was valid and every line was committed to SDRAM
   * - 10
     - SINGLE
     - row: the row was matched against field n-1 only; verdict: zero
   * - 9
     - BROKEN
     - a raster violation, clock loss or video reset hit a line of this row, or the watchdog gave the field up before this row (row); any of these hit the field (verdict). A row written at an SDRAM reset carries it only for a violation reported before the reset, as the specification's resets section gives it
   * - 8
     - NOREF
     - field n-1 was not a valid reference, so nothing was matched
   * - 7:0
     - LOST
     - vector packets (block rows and verdicts) dropped from the vector ring before this one, saturating at 255

.. list-table:: Vector word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - VALID
     - the block was matched
   * - 30
     - SINGLE
     - matched against field n-1 only
   * - 29:22
     - VX
     - horizontal motion in pixels per field, two's complement, -64 to +63
   * - 21:14
     - VY
     - vertical motion in quarter frame lines per field, two's complement, -32 to +32 (-28 to +28 on a build with the parameter's other setting, V = 7, which is not released)
   * - 13:0
     - COST
     - winning SAD plus penalty, saturated at 16,383

An invalid word is 0x00000000.

The verdict packet's four words after its header carry the scene-cut
decision of the field (the specification's Scene cut section) and
everything the decision of the next field depends on, so a host that
captures the stream can rebuild the cut state. The previous word of
field n+1 is the cut word of field n with bit 31 clear. Its base word is
the base word of field n when field n was flagged, else the cut word of
field n with bits 31 and 30 clear. The first field after a core reset
has a previous and a base word of zero.

.. list-table:: Verdict words
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 1, cut word
     - 31
     - DECIDED
     - field n was decided upon: it gave a figure, a figure was carried into it and the enable was set
   * - 1
     - 30
     - CUT
     - field n was flagged as the first field of a new scene
   * - 1
     - 29
     - FIGURE
     - field n gave a figure (VALID set and NOREF clear in the header)
   * - 1
     - 27:0
     - S
     - figure of field n, 4096 E / (A + B) from its blocks' offset costs and activities (see the specification's Scene cut section); zero when FIGURE is clear
   * - 2, previous word
     - 30
     - CUT
     - the carried field (n-1) was flagged
   * - 2
     - 29
     - FIGURE
     - a figure was carried into field n
   * - 2
     - 27:0
     - P
     - the carried figure; zero when FIGURE is clear
   * - 3, base word
     - 29
     - FIGURE
     - a base was carried into field n
   * - 3
     - 27:0
     - Q
     - the carried base, the figure of the last field that gave one and was not flagged; zero when FIGURE is clear
   * - 4, settings word
     - 31:0
     -
     - CUT_CTRL as taken at the field change into field n

Bit 28 of the first three words, bit 31 of the previous word and bits 31
and 30 of the base word are zero. A field given up by the watchdog and a
field whose rows were written invalid at an SDRAM reset send all four
words, with the cut word zero.

A packet cut by a reset of the SDRAM or core domain is completed by the
host bridge with zero words to its announced length. The next packet
starts with a header.

Trace packets
~~~~~~~~~~~~~

A trace dump gives one trace packet per stored entry, oldest first. The
entry layout, the tap groups and the events are in the trace unit
section of the specification.

.. list-table:: Trace packet words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 9:0
     - entry index, 0 for the oldest entry of the dump
   * - 0
     - 25:16
     - entries in the dump, 0 to 512
   * - 0
     - 30
     - the dump ended early (stop, arm or reset); set only with bit 31 in a closing packet of one word
   * - 0
     - 31
     - last packet of the dump
   * - 1
     - 31:0
     - time stamp, clk_core cycles since the arm
   * - 2
     - 15:0, 19:16, 20
     - events, tap group, trigger entry
   * - 3 to 9
     - 31:0
     - group data bits 31:0 to 223:192

A dump with no entry stored is one packet of one word, with bit 31 set
and zero entries. Between two trace packets the host bridge may send a
register response or a vector packet, so a dump does not hold up other
traffic for longer than one packet. A dump always ends with a packet
whose bit 31 is set. A stop or an arm written during a dump ends it
after the packet in progress, and a core reset at once. A packet cut by
a core reset is completed with zero words to its announced length and
counted as a cut packet, and the dump is then closed by a packet of one
header word with bits 31 and 30 set. A USB reset drops the packet in
progress with the rest of the link state.

Trace field ranges
~~~~~~~~~~~~~~~~~~

The tap fields that follow the search range and the window depth take
the ranges below on a 1080i field (H = 540, R = 68) in the image (V = 8,
M = 34). The line counters carry the offsets of the specification's line
window protocol, so lines written is L + 17 once line L is in and lowest
needed is L + 16. Line RAMs are numbered within their slot, 0 to M-1.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Field
     - Range
   * - 0
     - 165:158
     - VY of the vector word
     - -32 to +32
   * - 1
     - 15s+14 to 15s+8
     - vy of the candidate of slot s
     - -32 to +32
   * - 2 to 5
     - 103:97
     - vy of the candidate loaded last
     - -32 to +32
   * - 6
     - 32:0
     - lines written of each slot
     - 0 to 569 (line 552)
   * - 6
     - 43:33
     - lowest needed of slot 0 (field n)
     - 16 to 552 (lines 0 to 536)
   * - 6
     - 54:44
     - lowest needed of slots 1 and 2 (fields n-1 and n-2)
     - 7 to 543 (lines -9 to 527)
   * - 6
     - 87:82 and 105:100
     - line RAM of the first line read and shifter select of slot 0
     - even values 0 to 32
   * - 6
     - 99:88 and 117:106
     - line RAM of the first line read and shifter select of slots 1 and 2
     - 0 to 33
   * - 9
     - 117:108
     - field line of the last refill request, the SDRAM line clamp(L, 0, H-1)
     - 0 to 539, also for an edge copy

At the parameter's other setting (V = 7, M = 32) lines written reaches 568
(line 551), the lowest needed of slots 1 and 2 runs from 8 to 544, slot 0
reads from RAMs 0, 8, 16 and 24 only, and no line RAM field exceeds 31.

Registers
---------

Registers are 32 bits at byte addresses. Unlisted bits read zero and
ignore writes. Access types: RW read and write, RO read only, WO write
only (reads zero), W1C write one to clear, SC self-clearing.

The domain column says which reset makes an access fail with status 1.
Host-bridge registers answer whenever usb_clk runs and the USB PLL has
locked, also while the main PLL is unlocked and the core and SDRAM domains
are held in reset.

RESET_STATUS bits 3 and 5 are synchronized into the USB domain. Bit 5
reads 1 whenever the register can be read, because the USB domain is held
in reset while its PLL is unlocked. Bit 12 is kept outside the USB domain,
so the USB reset that the event causes does not clear it. It is not set by
the first start of usb_clk after power-up.

SDRAM_PHASE holds a target. The device steps clk_sdram_out one step at a
time, at most one step per 1.12 us, until the applied offset equals the
target, and bit 16 reads 1 from the write until then. The applied offset
and the target are kept through every USB domain reset, usb_clk loss and
USB PLL unlock, so writing the same target again never steps. They return
to 0 only when the device is configured. A target written in the last
cycles before a USB reset may be lost with it, and bit 15:8 then shows the
target that the device still holds. The phase wraps round every 48 steps.

.. list-table:: Host bridge registers (clk_usb)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - 31:0
     - RO
     - 0x4D450002
     - design identifier and version
   * - 0x0004
     - SOFT_RESET
     - 0 core, 1 sdram, 2 video
     - SC
     - 0
     - writing 1 asserts that domain's reset for 64 clk_usb cycles
   * - 0x0008
     - RESET_STATUS
     - 0 core, 1 sdram, 2 video in reset (RO); 3 main PLL locked (RO); 4 video clock present (RO); 5 USB PLL locked (RO); 8 main PLL unlock seen, 9 video clock loss seen, 10 core reset seen, 11 sdram reset seen, 12 USB clock loss or USB PLL unlock seen (W1C)
     - RO/W1C
     - bits 8 to 11 set
     - reset state and sticky events
   * - 0x000C
     - STREAM_CTRL
     - 0 vector stream enable (RW), 1 trace dump start (SC); a write with bit 1 set while the core domain is in reset is answered with status 1 and starts no dump
     - RW
     - 0
     - device packet sources
   * - 0x0010
     - STREAM_STATUS
     - 15:0 vector packets sent, 23:16 bad requests, 31:24 cut packets completed
     - RO
     - 0
     - counters, cleared on read
   * - 0x0014
     - SDRAM_PHASE
     - write: 7:0 target offset from the bitstream setting in steps, two's complement; read: 7:0 applied offset, 15:8 target offset, 16 stepping
     - RW
     - 0
     - run-time phase of clk_sdram_out; a write while stepping replaces the target

.. list-table:: Core registers (clk_core register bus)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x1000
     - CORE_CTRL
     - 0 estimate enable, 1 force single reference, 2 freeze field ring
     - RW
     - 0x1
     - estimator control; while bit 0 is clear the core finishes the field in progress, starts no other and then drops every field start that it holds or receives (specification, Estimator field change); bit 1 is taken at the next estimator field change; after a freeze the first field written is matched with NOREF and skips the parity test, and the next only seeds the cut figure (specification, Recovery)
   * - 0x1004
     - CORE_STATUS
     - 7:0 field sequence, 8 parity, 15:9 block row, 19:16 settings generation, 20 busy, 21 ref n-1 valid, 22 ref n-2 valid
     - RO
     - 0
     - estimator state
   * - 0x1010
     - RASTER_SAMPLES
     - 11:0 samples per line, EAV to EAV; 27:16 active samples, a multiple of 8, at most 1,920
     - RW
     - 2200, 1920
     - horizontal raster
   * - 0x1014
     - RASTER_LINES
     - 9:0 active lines per field, at most 540
     - RW
     - 540
     - vertical size
   * - 0x1018
     - RASTER_FIELD0
     - 10:0 lines of the F=0 field; 26:16 blanking lines before its first active line
     - RW
     - 563, 20
     - F=0 vertical timing
   * - 0x101C
     - RASTER_FIELD1
     - 10:0 lines of the F=1 field; 26:16 blanking lines before its first active line
     - RW
     - 562, 20
     - F=1 vertical timing
   * - 0x1020
     - SETTINGS_APPLY
     - 0
     - SC
     - 0
     - writing 1 sends the raster registers to capture with the next generation number; capture applies them at the next field start
   * - 0x1030
     - PENALTY_LO
     - 8 bits per slot, slots 0 to 3 from bit 0
     - RW
     - 0x04080800
     - candidate penalties, taken by each block as it starts matching, so a write in mid-field changes the later blocks of that field
   * - 0x1034
     - PENALTY_HI
     - 8 bits per slot, slots 4 to 7 from bit 0
     - RW
     - 0x18001804
     - candidate penalties, taken as those of PENALTY_LO
   * - 0x1040
     - COEF_ADDR
     - 6:0 entry (bank, phase, tap)
     - RW
     - 0
     - coefficient shadow address, increments after each COEF_DATA write
   * - 0x1044
     - COEF_DATA
     - 9:0 signed coefficient
     - WO
     - 
     - writes the shadow copy of every engine's coefficient RAM
   * - 0x1048
     - COEF_COMMIT
     - 0
     - SC
     - 0
     - the shadow copy becomes active at the next estimator field change; reads 1 until then
   * - 0x104C
     - CUT_BASE
     - base word of the last verdict written
     - RO
     - 0
     - base that the last field was decided against
   * - 0x1050
     - CUT_CTRL
     - 0 enable; 15:8 RATIO and 23:16 FALLBACK in sixteenths; 31:24 FLOOR per block
     - RW
     - 0x040D3001
     - scene-cut decision settings, taken at each estimator field change
   * - 0x1054
     - CUT_COUNT
     - 15:0 fields flagged as scene cuts, saturating
     - RO
     - 0
     - each flagged field also raises trace event 12
   * - 0x1058
     - CUT_FIGURE
     - cut word of the last verdict written
     - RO
     - 0
     - decision and figure of the last field
   * - 0x105C
     - CUT_PREVIOUS
     - previous word of the last verdict written
     - RO
     - 0
     - cut state that the last field was decided against
   * - 0x1060
     - FIELD_COUNT
     - 31:0
     - RO
     - 0
     - fields estimated
   * - 0x1064
     - RASTER_ERRORS
     - 31:0
     - RO
     - 0
     - fields broken, one count for each field that a raster violation breaks, however many violations it holds, and one for each field that a video reset cuts before its field end
   * - 0x1068
     - BLOCK_CYCLES
     - 15:0 largest clk_core cycles of one block in the last field, 31:16 largest cycles of one block row
     - RO
     - 0
     - throughput
   * - 0x106C
     - FIELD_MARGIN
     - 23:0 smallest clk_core cycles from the last vector word of a field to the start of field n+2, last field
     - RO
     - 0
     - latency margin
   * - 0x1070
     - WATCHDOG_COUNT
     - 15:0 fields given up by the watchdog, saturating
     - RO
     - 0
     - progress watchdog firings; each also raises trace event 11
   * - 0x1074
     - WATCHDOG_BOUND
     - 23:0 clk_core cycles from a field start after which the watchdog gives the field up, rising by 36 with every block issued; 0 until the length of each parity has been measured
     - RO
     - 0
     - bound in use
   * - 0x1078
     - FIELD_SLOTS
     - 2:0 ring slot of field n, 6:4 of field n-1, 10:8 of field n-2, 23:16 SEQ of field n, 24 field n-1 a valid reference, 25 field n-2 a valid reference (both after the masks of the watchdog and of a scene cut), 26 a field was estimated since the core reset
     - RO
     - 0
     - fields of the estimator, taken at the field change into field n
   * - 0x1080
     - TRACE_CTRL
     - 0 arm (SC), 1 stop (SC), 3:2 trigger mode (0 immediate, 1 match, 2 event, 3 match or event), 4 changes only, 11:8 tap group
     - RW
     - 0
     - trace control; bits 0 and 1 read zero
   * - 0x1084
     - TRACE_STATUS
     - 0 armed, 1 triggered, 2 stopped after POST entries, 3 dump running, 12:4 trigger entry index in dump order (0 until a trigger), 25:16 entries stored
     - RO
     - 0
     - trace state
   * - 0x1088
     - TRACE_POSITION
     - 8:0 PRE, entries kept before the trigger; 24:16 POST, entries stored after it
     - RW
     - 0
     - trigger position
   * - 0x108C
     - TRACE_COUNT
     - 15:0 occurrence count, 0 and 1 both take the first counted hit
     - RW
     - 0
     - trigger occurrence
   * - 0x1090
     - TRACE_EVENTS
     - 15:0 event mask
     - RW
     - 0
     - event trigger
   * - 0x10A0 to 0x10B8
     - TRACE_MASK0 to TRACE_MASK6
     - 31:0 mask of data bits 32i+31 to 32i
     - RW
     - 0
     - match trigger mask
   * - 0x10C0 to 0x10D8
     - TRACE_VALUE0 to TRACE_VALUE6
     - 31:0 value of data bits 32i+31 to 32i
     - RW
     - 0
     - match trigger value
   * - 0x2000
     - MEM_ADDR
     - 22:0 SDRAM word address
     - RW
     - 0
     - host debug access (SDRAM domain)
   * - 0x2004
     - MEM_DATA
     - 31:0
     - RW
     - 
     - read: fetches the word at MEM_ADDR; write: stores it; MEM_ADDR then increments
   * - 0x2008
     - RING_STATUS
     - 7:0 vector packets (block rows and verdicts) lost, 15:8 capture FIFO high water in units of 16 words (at most 128), 31:16 SDRAM refreshes late
     - RO
     - 0
     - field memory counters, saturating, cleared on read and by an SDRAM reset

The commit swaps the shadow and active copies, so after a commit the
shadow holds the table that was active before, and the host writes the
whole table before each commit.

Entry numbering of the coefficient RAM is bank x 64 + phase x 8 + tap,
with taps 0 to 2 for field n-1 lines and 3 to 5 for field n-2 lines.
Bank 0 is the two-reference bank and bank 1 the single-reference bank.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host write to COEF_DATA while the engines match
     - The write goes to the shadow copy only. The engines use the active copy until the field change after COEF_COMMIT, so every block of a field uses one table.
   * - Register access to a domain in reset
     - Answered at once with status 1. The register keeps its reset value.
   * - Reset of a domain while an access to it is in flight
     - Answered with status 3 once the reset is seen by the host bridge.
   * - Two SDRAM clients asking for one bank
     - Served one after the other in the arbiter's fixed priority: refresh, capture, window refill, vector write, vector readout, host access. A burst once started is never cut.
   * - Host reading a vector ring row that the estimator is writing
     - Cannot occur. The readout only starts a row after its last word has been written, and the writer counts a row as lost instead of overwriting one that is being read.
   * - Trace dump requested while the trace is armed
     - Capture stops first, and the dump sends the entries stored up to then.
   * - Trace dump requested while a dump runs
     - Ignored. The running dump goes on to its last packet.
   * - Arm or stop written while a dump runs
     - The dump ends after the packet in progress with a closing packet (bits 31 and 30), and an arm then takes effect.
   * - Trace register write while armed
     - Taken into the register and applied at the next arm. The running capture keeps the settings latched at its arm.
   * - Arm and stop in one TRACE_CTRL write
     - Stop wins, and the trace is left disarmed.
   * - Register requests during a trace dump
     - Parsed and executed as usual. A host-bridge register (SOFT_RESET, RESET_STATUS, STREAM_STATUS, SDRAM_PHASE) is answered behind at most the 15 bytes queued in the host bridge and one whole packet. While usb_txe_n stays low and no other request is waiting, the last byte of the answer leaves at most 5 + 3 (15 + L + 8) usb_clk cycles after the last byte of the request, L being the longest packet in the stream (206 cycles on r64, where a 44-byte trace packet is the longest; the specification's Host link section gives the cases). Core registers are answered after their round trip.
   * - MEM_DATA or RING_STATUS access in flight across an SDRAM reset
     - Answered with status 3. The field memory's host port is cleared by the reset, and a response already on its way is dropped by its tag, because the tag goes on counting from 1 to 15 across an SDRAM reset.
   * - MEM_DATA or RING_STATUS access in flight across a core reset
     - Answered with status 3 by the host bridge. The field memory may still finish the access, and a write may take effect. The first memory access after the core reset waits until the field memory has answered a drain request (tag 0) sent behind every earlier request, and host accesses carry tags 1 to 15, so a response from before the reset is never taken. This holds for any number of core resets in a row.
   * - Request or response in flight across a USB reset
     - The request is dropped, and an access already in progress is finished without a response. The next session gets responses to its own requests only, also when the earlier access was a MEM_DATA read waiting for the SDRAM and the next request arrives in the first cycle after the reset.
   * - Access in the first cycle after an SDRAM reset ends
     - Answered with status 1 while the host bridge or the register bus still sees the reset, else served normally. A write answered with status 0 is in the SDRAM, one answered with status 1 is not.
   * - RING_STATUS read while a counter counts
     - The read returns the counters and restarts them in one clk_sdram cycle with that cycle's event, and the high water restarts at the current level, so every event is counted in exactly one read. LED 5 is not cleared by the read.
   * - STREAM_STATUS read while a vector packet is sent
     - A packet is counted when its last byte is sent, and the read restarts the counters with that cycle's events. A packet in progress when the host bridge takes the read, or starting in that cycle, goes out ahead of the answer and is counted by the next read.
   * - SDRAM_PHASE step while the SDRAM is read
     - Allowed. Reads within the step's settling time may return wrong data. The controller's own timing does not change, because clk_sdram is not stepped, and T_RCD, T_RP and T_RC keep a cycle in hand for the one shortened period of clk_sdram_out.
   * - Raster register write in mid-field
     - Has no effect on capture until SETTINGS_APPLY, and then only from the next field start, which carries the new generation.
   * - SETTINGS_APPLY twice before a field start
     - The last settings win and the generation advances once per write.
   * - Core domain reset across a field start
     - A field whose F edge falls within the core reset, or before the register file has sent its settings to capture again, is started with the settings generation from before the reset. The core no longer holds that generation, so it drops the start and the field gives no packets. A later field carries generation 0 (the reset values) or the generation of the host's next SETTINGS_APPLY.
   * - SDRAM domain reset within 2 us of a field start
     - The order is free. The field is either dropped with the reset or captured whole and kept as a reference, and either way its vectors follow the rules of the specification.
   * - SDRAM domain reset between a field start and the field change into it
     - The order is free. A start still queued at the reset is estimated with NOREF, and a field whose change came first keeps its references for the rows matched before the reset. Either way the rows not finished are written invalid. The change can come up to a block row period after the F edge, because the core takes the start only after the last row of the field before.
   * - Video reset or clock loss while a field start waits behind an SDRAM reset
     - The order is free. The field that the SDRAM reset took from the field writer has BROKEN in its verdict when the loss reaches the core before the start does, and not otherwise. When the video reset empties the held start word, the next field gives no packets and the verdict has BROKEN.
   * - SDRAM domain reset after field n is flagged as a cut and before the field change into field n+1
     - Field n+1 is estimated with NOREF, or gives no packets when its start reaches the core during the reset, so the per-slot mark changes nothing. The cut state is kept, and field n+1 gives no figure.
   * - Field start queued before the watchdog gives the field before it up
     - The start was taken with the reference bits of that moment. The core masks them at its field change, so the queued field is estimated with NOREF whatever the order.
   * - Field end or field start arriving while the watchdog gives a field up
     - The order is free. The verdict goes out BROKEN without waiting for the field end, and a field end that arrives later changes nothing.
   * - CUT_CTRL write while a field is estimated
     - Taken at the next estimator field change. The settings word of each verdict shows the value that field was decided with.
   * - SETTINGS_APPLY, video reset, SDRAM reset or clock loss in the cycle before or after the decision of field n
     - The decision of field n is the same either way. The event reaches the cut state through the fields it leaves without a figure, the first field started after it at the latest.
   * - Field start of n+1 queued before field n is flagged as a cut
     - The start was taken with the reference bits of that moment. The core masks them at the field change with the per-slot mark, so field n+1 is matched against field n alone, with SINGLE, whatever the order.
   * - CUT_FIGURE, CUT_PREVIOUS and CUT_BASE read while a verdict is written
     - The three registers change in the clk_core cycle in which the verdict is written. Two reads can straddle a verdict, so the verdict packets of the stream are the record of each field.
   * - Field start at the CORE_CTRL write that sets or clears bit 2
     - The order is free. A start that the field writer takes before it sees the freeze is captured and estimated as usual, and one that meets the freeze is dropped and gives no packets. The first field written after the release is matched with NOREF either way.
   * - MEM_DATA access while the ring is not frozen
     - Allowed. The word read may belong to a field being written; the host freezes the ring with CORE_CTRL bit 2 for a consistent copy.
