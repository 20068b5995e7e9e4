Board bring-up
==============

The image is brought up on the board with the host program mectl over the
FT232H's 245 synchronous FIFO link. The steps build on each other: the
host bridge and the clocks first, then the SDRAM phase, then the
estimator with its raster and coefficients, the vector stream, the
on-board check against the model and a trace. Each step has a result
line that says whether it passed, and the tables below say what to look
at when one does not.

Every output shown here comes from a co-simulation run of mectl-cosim,
which is the same command code as the board program with the Verilated
top level and the testbench's board models in place of the FT232H and
the board. Each block names its case and the commit it was run at. The
commands of a case are the lines of tests/cases/NAME.mectl, which
tools/run_host_tests.py passes to ``build/tb/mectl-cosim --cosim
tests/cases/SCENARIO.txt --log mectl.log --script script.mectl``.
Nothing in this note has been run on a board (section What was not run).

What the board must provide
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Pins
     - Requirement
   * - I/O supplies
     - banks 0, 1, 2, 3, 6 and 7
     - 3.3 V, because every port is LVCMOS33
   * - Oscillator
     - clk_osc on C25 (bank 2, PLL input)
     - 25 MHz. It is the main PLL's reference and clk_ref, which runs the clock monitors and the SDRAM phase stepper.
   * - USB FIFO bridge
     - usb_clk on A2 (bank 0, input of the USB PLL), usb_d, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n and usb_reset_n in bank 0
     - FT232H with its EEPROM set to 245 FIFO mode (below). CLKOUT, 60 MHz, goes to usb_clk. usb_reset_n drives the bridge's reset.
   * - SDRAM
     - sdram_clk on J23, command and address in bank 2, data and byte masks in bank 3
     - one 8M x 32 SDR SDRAM (4 banks of 4,096 rows and 512 columns) at 133.33 MHz with CAS latency 3. The part should be rated for 143 MHz or faster, because a phase step earlier shortens one clock period to 7.34 ns.
   * - Video source
     - vid_clk on H2 (bank 6), vid_y and vid_c in banks 6 and 7
     - 20-bit 4:2:2 at 74.25 or 74.176 MHz. It is needed from the coefficient step on, not for the first two steps.
   * - Reset button
     - rst_button_n on D8 (bank 0)
     - low active, pulled up in the pad
   * - LEDs
     - led[7:0] on D9, C9, E10, D10, C10, B10, A10, A11 (bank 0)
     - high is lit
   * - JTAG
     - the ECP5's JTAG pins
     - a JTAG cable for openFPGALoader

Every other pin is in the pin plan of the implementation note and in
constraints/me_top.lpf.

FT232H EEPROM
~~~~~~~~~~~~~

The FT232H must come up in 245 FIFO mode, which only its EEPROM can
select. mectl opens the chip by VID/PID 0x0403:0x6014 (and serial number
with ``--serial``), resets its bit mode and sets the synchronous FIFO bit
mode at every open, but it cannot write the EEPROM. With the EEPROM in
its UART default the bit mode request does not give a synchronous FIFO,
and the first request of mectl goes unanswered.

ftdi_eeprom (Debian package ftdi-eeprom, from libftdi) can write the
mode. A configuration for it holds at least these lines, and the chip
must be unplugged and plugged in again before the new mode is read:

::

    vendor_id=0x0403
    product_id=0x6014
    cha_type=FIFO
    cha_vcp=false
    filename=ft232h_fifo.bin

::

    ftdi_eeprom --device i:0x0403:0x6014 --flash-eeprom ft232h_fifo.conf

We have not run ftdi_eeprom against a chip. The key names are those of
the example configuration shipped with the package.

Loading the bitstream
---------------------

The bitstream is built from the checkout and never committed. ``make
seeds`` places and routes the committed seed 3 and seeds 1, 2 and 4, and
flow/pnr.sh packs each with ecppack. The image to load is the committed
seed's, build/pnr/seed3/me_top.bit. ``make pnr`` builds that seed alone.
flow/pnr.sh packs a seed only when nextpnr finished and the report check
passed (every clock met, hold included, every crossing within its
bound), so a me_top.bit is only written for a seed that met them, and
build/pnr/seed3/summary.txt gives its figures.
The board program is built by ``make -C sw`` into build/sw/mectl, which
needs libftdi1-dev.

openFPGALoader (Debian package openfpgaloader, version 0.13.1 here) loads
the bitstream through a JTAG cable. The cable is named with ``-c``, one
of the names that ``openFPGALoader --list-cables`` prints (ft2232,
ft232, digilent_hs2 and so on). First check the chain:

::

    openFPGALoader -c ft2232 --detect

It should list one LFE5U-85 (IDCODE 0x41113043 in openFPGALoader's
table). Then write the SRAM, which is the default (``-m``):

::

    openFPGALoader -c ft2232 build/pnr/seed3/me_top.bit

Note that a cable built on an FT232H (cable ft232, also 0x0403:0x6014)
has the same VID/PID as the board's FIFO bridge. Name the cable by
``--ftdi-serial`` or ``--busdev-num`` in that case, so that the loader
never opens the FIFO bridge. ``--freq`` lowers the JTAG clock for long
leads. Writing the configuration flash (``-f``) is not part of bring-up
and is not described here.

Loading was not run, because there is no board here. The SDRAM phase
offset returns to the bitstream's setting with every load, so the
offset chosen in step 2 must be written again after each load.

Running mectl
-------------

On the board the program is called as

::

    build/sw/mectl --board [--serial S] [--log FILE] CMD [ARGS] [: CMD ...]

or with ``--script FILE`` and one command a line. Every command prints
one result line, ``<cmd> ok ...`` or ``<cmd> FAIL <reason>``, and any
detail lines before it, indented by two spaces. The exit status is 0
when every command passed, 1 when one failed and 2 for a usage or link
error, after which no further command runs. The commands are listed in
the host software README (sw/README.md).

In co-simulation the call is ``build/tb/mectl-cosim --cosim SCENARIO``
with the same commands. Lines that start with ``sim`` and the block that
starts with ``scenario`` come from the testbench and have no board
counterpart. The case runner tools/run_host_tests.py runs the cases
tests/cases/host_*.mectl and keeps each output in build/hosttests/NAME.

Step 1: identity and clock status
---------------------------------

The host bridge answers whenever usb_clk runs and the USB PLL has locked,
also while the main PLL is unlocked. The first commands are therefore
``id`` and ``status``, followed by a clear of the sticky bits that the
power-up itself sets:

::

    build/sw/mectl --board id : status : write 0x0008 0x1F00 : read 0x0008

Output of the co-simulation case host_guide at commit 2e281b5 (video
clock started with the power-up, estimator not yet started). The detail
lines belong to the ``status`` line below them:

::

    id ok 0x4D450002 matches
      RESET_STATUS 0x0008 0x00000F2C video_in_reset main_pll_locked usb_pll_locked main_pll_unlock_seen video_clock_loss_seen core_reset_seen sdram_reset_seen (main PLL locked, USB PLL locked)
      STREAM_STATUS 0x0010 0x00000000 vector_packets=0 bad_requests=0 cut_packets=0
      SDRAM_PHASE 0x0014 0x00000000 applied=0 target=0 stepping=0
      CORE_CTRL 0x1000 0x00000001 estimate_enable
      CORE_STATUS 0x1004 0x00000000 seq=0 parity=0 row=0 gen=0 busy=0 ref1_valid=0 ref2_valid=0
      FIELD_COUNT 0x1060 0x00000000 0
      RASTER_ERRORS 0x1064 0x00000000 0
      BLOCK_CYCLES 0x1068 0x00000000 block=0 row=0
      FIELD_MARGIN 0x106C 0x00000000 0
      WATCHDOG_COUNT 0x1070 0x00000000 0
      WATCHDOG_BOUND 0x1074 0x00000000 0
      FIELD_SLOTS 0x1078 0x00000000 slot_n=0 slot_n1=0 slot_n2=0 seq=0 n1_valid=0 n2_valid=0 estimated=0
      TRACE_STATUS 0x1084 0x00000000 none trigger_index=0 entries=0
      RING_STATUS 0x2008 0x00000000 rows_lost=0 fifo_high_water=0 late_refreshes=0
    status ok 14 registers, 0 answered with a status other than 0
    write ok 0x0008 = 0x00001F00
    read ok 0x0008 = 0x0000002C

Bit 3 (main PLL locked) and bit 5 (USB PLL locked) must read 1. Bits 8
to 11 read 1 after configuration, as in every co-simulation run, because
the power-up counts as a PLL unlock, a video clock loss and a core and
SDRAM reset. After the clear only the state bits remain (0x2C here, with
the video domain still in reset because its clock had not yet been seen
for 1,024 edges). Later in the same run, once video ran, RESET_STATUS
read 0x00000038, the value expected with video running and no event
since the clear.

.. list-table:: RESET_STATUS (0x0008) at bring-up
   :header-rows: 1

   * - Bit
     - Name in status
     - Expected
     - When it is wrong
   * - 0, 1
     - core_in_reset, sdram_in_reset
     - 0
     - The main PLL is unlocked or the button is held. Look at bit 3. Core registers answer with status 1 meanwhile.
   * - 2
     - video_in_reset
     - 0 with video, 1 without
     - With a source attached, vid_clk does not reach H2. The reset is released 1,024 clean edges (221 us) after the clock appears.
   * - 3
     - main_pll_locked
     - 1
     - The 25 MHz oscillator on C25 is missing or off frequency. Nothing beyond the host bridge runs.
   * - 4
     - video_clock_present
     - 1 with video
     - As bit 2.
   * - 5
     - usb_pll_locked
     - 1
     - Reads 1 whenever RESET_STATUS can be read at all, because the USB domain is held in reset while its PLL is unlocked. Without usb_clk on A2 no register answers (table of link failures below).
   * - 8
     - main_pll_unlock_seen
     - 0 after the clear
     - The main PLL lost lock since the clear. Check the oscillator and its supply.
   * - 9
     - video_clock_loss_seen
     - 0 after the clear
     - The video clock stopped for 2 us or more, a cable or source problem.
   * - 10, 11
     - core_reset_seen, sdram_reset_seen
     - 0 after the clear
     - A core or SDRAM reset happened: the button, a PLL unlock or a SOFT_RESET. Note that phase-sweep resets the SDRAM domain at every offset and sets bit 11.
   * - 12
     - usb_clock_loss_seen
     - 0
     - usb_clk stopped or the USB PLL unlocked, which also resets the USB domain and loses the link session. It is not set by the first start of usb_clk. Look at CLKOUT at A2.

A main PLL that never locks looks like the output below. The host bridge
answers, RESET_STATUS reads 0x0F27 with bit 3 low, and every core and
SDRAM register answers with status 1. Output of the co-simulation case
host_main_pll_hold at commit 2e281b5, whose scenario holds the main PLL
unlocked from power-up:

::

    id ok 0x4D450002 matches
      RESET_STATUS 0x0008 0x00000F27 core_in_reset sdram_in_reset video_in_reset usb_pll_locked main_pll_unlock_seen video_clock_loss_seen core_reset_seen sdram_reset_seen (main PLL NOT locked, USB PLL locked)
      STREAM_STATUS 0x0010 0x00000000 vector_packets=0 bad_requests=0 cut_packets=0
      SDRAM_PHASE 0x0014 0x00000000 applied=0 target=0 stepping=0
      CORE_CTRL 0x1000 status 1 (in reset)
      CORE_STATUS 0x1004 status 1 (in reset)
      FIELD_COUNT 0x1060 status 1 (in reset)
      RASTER_ERRORS 0x1064 status 1 (in reset)
      BLOCK_CYCLES 0x1068 status 1 (in reset)
      FIELD_MARGIN 0x106C status 1 (in reset)
      WATCHDOG_COUNT 0x1070 status 1 (in reset)
      WATCHDOG_BOUND 0x1074 status 1 (in reset)
      FIELD_SLOTS 0x1078 status 1 (in reset)
      TRACE_STATUS 0x1084 status 1 (in reset)
      RING_STATUS 0x2008 status 1 (in reset)
    status ok 14 registers, 11 answered with a status other than 0
    read ok 0x0008 = 0x00000F27

In that case the scenario then releases the PLL, and RESET_STATUS read
0x00000F2C (bit 3 set, core and SDRAM out of reset) 0.4 ms later.

.. list-table:: Link failures
   :header-rows: 1

   * - Symptom
     - Cause to look for
   * - mectl exits with status 2 and "cannot open the board transport", naming the libftdi call
     - No FT232H at 0x0403:0x6014, the chip held by another program (a kernel serial driver or the JTAG loader), or two chips attached without ``--serial``.
   * - The first command fails on a time-out that names the response to the read of 0x0000, and the next one stops mectl with ``FAIL link: link lost`` and exit status 2
     - The EEPROM is not in 245 FIFO mode, the FPGA is not configured, CLKOUT does not reach A2, or the USB domain is held in reset.
   * - ``id FAIL`` with another value
     - Another image is loaded. Release 1.1 reads 0x4D450001.
   * - mectl exits with status 2 on a malformed stream in the middle of a session
     - The USB domain was reset (RESET_STATUS bit 12 after reconnecting), or the link's signal integrity.

The LEDs are registered on clk_core and their sources are cleared with
the core reset, so while the main PLL is unlocked they tell nothing and
only RESET_STATUS shows what happened. In co-simulation the LEDs read 0x0F while the estimator
ran with two references (case host_identity at commit 2e281b5), and
0x4F after a trace had triggered (case host_guide).

.. list-table:: LEDs
   :header-rows: 1

   * - LED
     - Lit when
     - In normal running
     - When it is not
   * - 0
     - main PLL locked
     - lit
     - read RESET_STATUS bit 3
   * - 1
     - video clock present
     - lit
     - no vid_clk on H2
   * - 2
     - raster of the last field valid
     - lit
     - the source's raster does not match the raster registers (step 3), or TRS codes are corrupted. RASTER_ERRORS counts the broken fields.
   * - 3
     - estimating with two references
     - lit
     - dark for the first two fields after start, after a clock loss or a raster change
   * - 4
     - estimating with a single reference
     - dark, lit for one field after a restart
     - lit for longer: field n-2 is never a valid reference, so look at RASTER_ERRORS and RESET_STATUS bits 9 to 11
   * - 5
     - a vector packet lost since the last SDRAM reset
     - dark
     - the host does not read the vector stream fast enough. RING_STATUS bits 7:0 count the packets. A read does not clear the LED, an SDRAM reset does.
   * - 6
     - trace triggered
     - after a trace trigger only
     -
   * - 7
     - heartbeat
     - toggles every 64 estimator fields, about 1.07 s at 1080i60
     - steady: the estimator does not finish fields

Step 2: SDRAM phase
-------------------

The read window of the SDRAM is set by the phase of sdram_clk, which is
moved in steps of 156.25 ps (48 steps a clock period) through
SDRAM_PHASE. ``phase-sweep`` follows the SDRAM phase bring-up of the
implementation note. At each offset from -24 to +23 it resets the SDRAM
domain and writes and reads 256 words in row 4,095 of every bank, which
neither ring uses. It then applies the middle of the widest passing run
and tests it once more. Run it before ``start``, because refill reads at
a failing offset give vectors that mean nothing.

::

    build/sw/mectl --board phase-sweep : read 0x0014

Output of the co-simulation case host_phase_3ns at commit 2e281b5, with
the testbench's board delay of 3 ns on the read path:

::

    sim ok SDRAM_PHASE -6..+23 at board delay 3.000 ns (read data -6..+23, commands -9..+23; sdram_clk now 2.969 ns after the command pins)
    sim ok 'sdram_sweep on' done at t=350.2100 us
      map -24..+23 ..................++++++++++++++++++++++++++++++
    phase-sweep ok window -6..+23 chosen +8
    sim ok 'sdram_sweep off' done at t=22303.6863 us
    read ok 0x0014 = 0x00000808

The map line has one character per offset from -24 on, ``+`` for a pass
and ``.`` for a fail. The result line gives the widest run and the offset
chosen, and SDRAM_PHASE then reads the applied offset in bits 7:0 and the
target in bits 15:8 (0x08 and 0x08 here, bit 16 clear). The ``sim`` lines
are the testbench's own window and its test mode for the sweep.

How to read the window:

- On the assumed figures of the SDRAM budget the run is two offsets long
  (-1 and 0). A run of fewer than three offsets leaves less than one step
  of margin on a side, and the board figures should be looked at before
  the board is used.
- A run that wraps round the period (passes at both +23 and -24), or more
  than one run, points to a command window problem, not a read window
  one. The sweep counts a wrap only in a sweep of the whole period.
- A run that ends at +23 or starts at -24 without wrapping, as in the
  output above, is whole, since its neighbours fail.

The windows in co-simulation (30 offsets here) come from the testbench's
SDRAM model and say nothing about a board. The model also does not
corrupt commands taken at a bad phase. It counts them as waived pin
timing errors during the sweep, so the map shows only the read window.
Output of the case host_phase_5ns at commit 2e281b5, with a 5 ns read
path:

::

    sim ok SDRAM_PHASE -9..+10 at board delay 5.000 ns (read data -18..+10, commands -9..+23; sdram_clk now 2.969 ns after the command pins)
    sim ok 'sdram_sweep on' done at t=350.2100 us
      map -24..+23 ......+++++++++++++++++++++++++++++.............
    phase-sweep ok window -18..+10 chosen -4
    sim ok 'sdram_sweep off' done at t=22314.4863 us
    read ok 0x0014 = 0x0000FCFC

The sweep passed from -18 although the testbench's command window starts
at -9, so in co-simulation it finds the read data window (-18..+10) and
takes its middle, -4. The case requires exactly that, and also that -4
lies in the testbench's joint window of -9..+10. On a board a command
taken at a bad phase garbles the transfer, so the map shows the joint
window, and its middle is then the offset chosen.

The chosen offset is written again after every load with ``phase-set``,
which waits until the offset is applied. Write it before the video source
runs, or discard the fields written meanwhile. A step earlier shortens
one period of clk_sdram_out to 7.34 ns. The controller keeps a cycle in
hand in T_RCD, T_RP and T_RC for it (host_phase_usb_pll steps under
traffic), so the field memory's traffic never pauses for a step. The offset survives USB resets,
usb_clk stops and USB PLL unlocks, and writing the same target again does
not step. Output of the co-simulation case host_phase_usb_restart at
commit 2e281b5, with usb_clk stopped for 20 us between the two sets:

::

    phase-set ok applied +6
    read ok 0x0014 = 0x00000606
    sim ok 'usb_clock_stop' done at t=1286.2050 us (stream resynchronized, 0 bytes dropped)
    wait ok 0.000020 s
    sim ok 'usb_clock_start' done at t=1306.2077 us (stream resynchronized, 0 bytes dropped)
    wait ok 0.000100 s
      RESET_STATUS 0x0008 0x00001F38 main_pll_locked video_clock_present usb_pll_locked main_pll_unlock_seen video_clock_loss_seen core_reset_seen sdram_reset_seen usb_clock_loss_seen (main PLL locked, USB PLL locked)
      STREAM_STATUS 0x0010 0x00000000 vector_packets=0 bad_requests=0 cut_packets=0
      SDRAM_PHASE 0x0014 0x00000606 applied=6 target=6 stepping=0
      CORE_CTRL 0x1000 0x00000001 estimate_enable
      CORE_STATUS 0x1004 0x00710405 seq=5 parity=0 row=2 gen=1 busy=1 ref1_valid=1 ref2_valid=1
      FIELD_COUNT 0x1060 0x00000006 6
      RASTER_ERRORS 0x1064 0x00000000 0
      BLOCK_CYCLES 0x1068 0x01360024 block=36 row=310
      FIELD_MARGIN 0x106C 0x00000000 0
      WATCHDOG_COUNT 0x1070 0x00000000 0
      WATCHDOG_BOUND 0x1074 0x00003BC8 15304
      FIELD_SLOTS 0x1078 0x07050345 slot_n=5 slot_n1=4 slot_n2=3 seq=5 n1_valid=1 n2_valid=1 estimated=1
      TRACE_STATUS 0x1084 0x00000000 none trigger_index=0 entries=0
      RING_STATUS 0x2008 0x00000000 rows_lost=0 fifo_high_water=0 late_refreshes=0
    status ok 14 registers, 0 answered with a status other than 0
    phase-set ok applied +6
    read ok 0x0014 = 0x00000606

RESET_STATUS bit 12 (usb_clock_loss_seen) is set by the usb_clk stop,
and bits 8 to 11 by the USB domain reset that follows it (specification,
section Resets).

Step 3: raster and coefficients
-------------------------------

``raster NAME`` writes the raster registers for 1080i60, 1080i50 or r64
(the reduced raster of the testbench), applies them with SETTINGS_APPLY
and reads them back. On the board the raster is the source's, normally
1080i60. ``coef-load`` writes the interpolator coefficients (the
generated table, or a file) and waits until COEF_COMMIT reads 0. The
commit takes effect at the next estimator field change, so the video
source must be running by now.

::

    build/sw/mectl --board raster 1080i60 : coef-load

Output of the co-simulation case host_guide at commit 2e281b5, on the
reduced raster:

::

    raster ok r64 samples 400 active 64 lines 24 applied
    coef-load ok 96 entries from generated committed

A ``coef-load FAIL`` on the COEF_COMMIT wait means that no estimator
field change came within about four field periods. Look at LEDs 1 to 3
and RASTER_ERRORS.

Step 4: start and capture
-------------------------

``start`` sets CORE_CTRL bit 0 and STREAM_CTRL bit 0, and ``capture N
FILE`` collects N whole fields of vector packets from the next row 0 on.
The capture fails at the first packet that breaks the framing rules of
the host software README, with the packet's byte offset. These rules
include the scene-cut words of every verdict, checked against the
decision rule and against the verdict of the field before. Output of the
co-simulation case host_guide at commit d5863bf:

::

    start ok estimating, vector stream on
    trace-arm ok TRACE_CTRL 0x0009, TRACE_STATUS armed trigger_index=0 entries=0
    capture ok 3 fields SEQ 0..2 to guide.pkt, 0 with an invalid verdict, 0 flagged as a cut, 0 earlier packets dropped

The packet file has one packet a line, header first. The first lines of
guide.pkt from that run:

::

    00801100 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000
    00811100 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000
    00821100 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000
    00ff1900 00000000 00000000 00000000 040d3001
    01001c00 c0004590 c0014411 c0014433 ffc0039b c0008379 c002833b c0028447 c0000411
    01011c00 c00142d9 ff814251 ffc20069 ffc20065 ffc20030 ffc20063 ffc20063 c00200c3
    01021c00 ff8181f6 ffc2004f ffc2005e ffc2005b ffc20054 ffc2002b ffc20035 c0020213
    017f1800 20001bb8 00000000 00000000 040d3001

The first field after start (SEQ 0, header 0x00801100) has NOREF set and
zero words, since it has no reference yet. Its verdict (row 127,
0x00ff1900) is VALID, because its raster was whole, and its cut word is
zero, because a field with NOREF gives no figure. The next field (SEQ
1, 0x01001c00) is VALID and SINGLE, matched against field n-1 only, and
its first word 0xc0004590 is a valid single-reference vector with VX 0,
VY +1 quarter frame line and cost 1,424. Its cut word 0x20001bb8 gives
a figure of 7,096 that seeds the cut state, and nothing was carried into
it (previous and base words zero). The last word of each verdict is
CUT_CTRL as the field took it. From the third field on the rows carry
VALID without SINGLE. The bit fields are in the interface note, section
Vector packets.

``capture N FILE --fields TABLE`` also writes the verdict words of every
field into a table, one field a line, with the columns of the host
software README. The first lines of the table from the case
host_cut_check at commit d5863bf, whose source cuts to a new scene every
eight fields, with SEQ 13 and SEQ 20 flagged:

::

    # seq parity gen valid broken noref decided cut figure s previous_cut previous_figure p base_figure q settings
    13 1 1 1 0 0 1 1 1 26590 0 1 3084 1 3084 0x040D3001
    14 0 1 1 0 0 1 0 1 9740 1 1 26590 1 3084 0x040D3001
    15 1 1 1 0 0 1 0 1 5584 0 1 9740 1 9740 0x040D3001

SEQ 13 is flagged because its figure S is 8.6 times the figure P carried
from the field before, above RATIO = 48 sixteenths. SEQ 14 follows a
flagged field, so it is compared with both P (26,590, FALLBACK = 13
sixteenths) and the base Q (3,084, RATIO), and it is not flagged since
9,740 is below 13/16 of P. SEQ 15 follows an unflagged field, so its base
is again the figure carried in.

``capture`` keeps a field whose verdict is not VALID and counts it in the
result line. A nonzero count at a steady source points to raster
violations (RASTER_ERRORS) or a watchdog firing (WATCHDOG_COUNT).

Step 5: on-board check
----------------------

``check`` compares field n of the device against the model. It needs the
vector stream on, the estimator enabled and the ring not frozen. It
captures two fields, freezes the field ring and waits until field n is
settled (the core idle and FIELD_SLOTS still for 1.5 field periods). It
then reads the luma of fields n, n-1 and n-2 from their slots, runs the
model from field n-1's captured vectors and the scene-cut state that
field n-1's verdict carries, and compares every word of field n, its
verdict words included. The ring is released at the end. The conditions under which it fails without comparing are in the
host software README.

::

    build/sw/mectl --board check

Output of the co-simulation case host_check at commit d5863bf, which runs
it twice with 0.4 ms between:

::

      field n SEQ 6: 0 of 3 rows SINGLE, cut word 0xA0000856 decided=1 cut=0 figure=1 value=2134
      carried 0x20000620 decided=0 cut=0 figure=1 value=1568, base 0x20000620 figure=1 value=1568 from field n-1's cut and base words, equal to field n's previous and base words, settings 0x040D3001
    check ok SEQ 6 slots 6/5/4, 32 words equal, coefficients assumed generated
    wait ok 0.000400 s
      field n SEQ 11: 0 of 3 rows SINGLE, cut word 0xA0001158 decided=1 cut=0 figure=1 value=4440
      carried 0x200018E6 decided=0 cut=0 figure=1 value=6374, base 0x200018E6 figure=1 value=6374 from field n-1's cut and base words, equal to field n's previous and base words, settings 0x040D3001
    check ok SEQ 11 slots 3/2/1, 32 words equal, coefficients assumed generated

The two detail lines give field n's SINGLE rows and cut word, and the
cut state carried into it (previous and base words) with the settings
word that the model decides field n with.

"coefficients assumed generated" means that no ``coef-load`` ran in the
same mectl call, so the model used the generated table. Run ``coef-load``
in the same call as ``check`` when a coefficient file is loaded. A
failing compare names each differing block, as in the case
host_check_flip at commit d5863bf, which inverts one luma byte of the
read-back with ``check --flip-luma n 1000``:

::

      row 1 block 5: device 0x80810000 model 0x80810009
    check FAIL SEQ 6: 1 of 32 words differ, coefficients assumed generated

Both cases passed, the testbench's own vector check included, which
models the ring freeze as the RTL does it.

The first field written after the ring is released is matched with NOREF,
because the fields stored before the freeze may be any number of field
periods old, and the field after it is matched with SINGLE and only seeds
the cut figure. A check therefore costs the FRC one field without vectors
and one with a single reference, and never flags a cut. The case
host_check_resume captures four fields after a check and finds none
flagged.

The field after a scene cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a cut the estimator matches the next field against the cut field
alone, with SINGLE and without temporal candidates, so this field shows
whether the cut state reached the core. ``check --after-cut`` waits up
to 64 field periods for a verdict with CUT set, freezes the ring as soon
as row 0 of the next field arrives, and checks that field. The state
comes from the captured verdicts alone, never from CUT_PREVIOUS or
CUT_BASE. Output of the case host_cut_check at commit d5863bf:

::

      field n SEQ 12: 3 of 3 rows SINGLE, cut word 0xA0000C0C decided=1 cut=0 figure=1 value=3084
      carried 0x6000623A decided=0 cut=1 figure=1 value=25146, base 0x20000CBC figure=1 value=3260 from field n-1's cut and base words, equal to field n's previous and base words, settings 0x040D3001
    check ok SEQ 12 slots 4/3/2, 32 words equal, coefficients assumed generated

The carried word has CUT set, and all three rows of field n are SINGLE.
``--flip-verdict FIELD WORD BIT`` inverts one captured verdict bit of
field n or n-1 before the check, so that it must fail. The case
host_cut_check_flip at commit d5863bf runs five such checks, each after its
own cut:

::

    check FAIL not trusted: the cut state carried into field n cannot be rebuilt: field n-1's cut word 0xa000623a carries 0x2000623a, but field n's previous word is 0x6000623a
    check FAIL not trusted: the cut state carried into field n cannot be rebuilt: field n-1's cut word 0xa00055c4 and base word 0x20000b2a carry the base 0x200055c4, but field n's base word is 0x20000b2a
    check FAIL not trusted: the cut state carried into field n cannot be rebuilt: field n-1's cut word 0xe0005bc0 and base word 0x2000067e carry the base 0x2000067e, but field n's base word is 0x2000067f
      verdict cut word: device 0xe0000b50 model 0xa0000b50
    check FAIL SEQ 39: 1 of 32 words differ, coefficients assumed generated
      verdict cut word: device 0xa0000ded model 0xa0000dec
    check FAIL SEQ 48: 1 of 32 words differ, coefficients assumed generated

The first three flip CUT in field n-1's cut word, then CUT in both that
word and field n's previous word, and then bit 0 of Q in field n's base
word. Each is refused before the compare, because the words that field
n-1 carries no longer match those of field n. The last two flip CUT and
bit 0 of S in field n's cut word, and the compare names that word. On
the board a refusal of this kind means that the device's verdicts do not
chain; ``capture --fields`` then shows where.

When a later step fails
-----------------------

.. list-table::
   :header-rows: 1

   * - Result line
     - Cause to look for
   * - ``phase-sweep FAIL no window``
     - No offset passed the memory test. Look at the SDRAM supply, sdram_clk on J23 and CKE.
   * - ``phase-sweep FAIL`` with "failed the memory test again"
     - The chosen offset passed once and then failed, so the window edges move. Treat it as a narrow window.
   * - ``phase-set FAIL`` on the SDRAM_PHASE wait
     - The stepper runs on clk_ref, so the 25 MHz oscillator is the first suspect.
   * - ``coef-load FAIL`` on the COEF_COMMIT wait
     - No estimator field change: no video, a raster that does not match the source, or CORE_CTRL bit 0 clear.
   * - ``capture FAIL`` naming a packet's byte offset
     - The framing broke at that packet. A nonzero LOST means that the host read too slowly (LED 5, RING_STATUS bits 7:0), and STREAM_STATUS bits 31:24 count packets cut by a reset.
   * - ``capture ok`` with fields whose verdict is not VALID
     - RASTER_ERRORS, WATCHDOG_COUNT and RESET_STATUS bits 9 to 11.
   * - ``check FAIL`` with lines naming blocks
     - The device and the model differ on those blocks. Run ``coef-load`` in the same call when a coefficient file is in use, then trace group 0 with a match trigger on the block's row and column (bits 135:121).
   * - ``check FAIL`` without a compare
     - Field n or n-1 was BROKEN or not VALID, a core or SDRAM reset came during the check, or FIELD_SLOTS or RASTER_ERRORS moved. Run it again with a steady source.
   * - ``check FAIL`` with "cut state carried into field n cannot be rebuilt"
     - Field n-1's verdict does not carry the previous or base word that field n's verdict shows. Capture with ``--fields`` and compare the words of consecutive fields.
   * - ``check FAIL`` with "verdict cut word"
     - The device decided field n otherwise than the model from the same state. Compare S with the model's figure, then trace group 0 on the blocks of field n.
   * - ``capture FAIL`` naming a cut, previous or base word
     - A verdict breaks the scene-cut rules of the host software README. The message names the words and the rule.
   * - ``check FAIL`` with "no field flagged as a cut" after ``--after-cut``
     - No cut within 64 field periods. The enable (CUT_CTRL bit 0) may be clear, or the source has no scene change.
   * - ``trace-dump FAIL`` with "dump ended early"
     - A stop, an arm or a core reset came during the dump.

Taking a trace
--------------

The trace unit stores up to 512 entries of one tap group around a
trigger. ``trace-arm`` writes the trace registers and arms, ``trace-dump
TABLE VCD`` starts a dump, checks its packets and writes a table and a
VCD file.

.. list-table:: trace-arm options
   :header-rows: 1

   * - Option
     - Register
     - Meaning
   * - ``--group G``
     - TRACE_CTRL 11:8
     - tap group 0 to 15 (0 selection and output, 1 candidates, 2 to 5 engines, 6 line window, 8 capture, 9 field memory, 10 host bridge)
   * - ``--trigger MODE``
     - TRACE_CTRL 3:2
     - immediate, match, event or match-or-event
   * - ``--events MASK``
     - TRACE_EVENTS
     - events that store an entry whenever they occur and, in event mode, trigger; one bit each (table below)
   * - ``--mask I=HEX``, ``--value I=HEX``
     - TRACE_MASK0 to 6, TRACE_VALUE0 to 6
     - match on data bits 32I+31 to 32I
   * - ``--count N``
     - TRACE_COUNT
     - trigger on the Nth hit (0 and 1 both take the first)
   * - ``--pre N``, ``--post N``
     - TRACE_POSITION
     - entries kept before and stored after the trigger, 0 to 511
   * - ``--changes-only``
     - TRACE_CTRL 4
     - store a sample only when its data differ from the entry stored before

.. list-table:: Event bits
   :header-rows: 1

   * - Bit
     - Name in the table
   * - 0
     - field_start
   * - 1
     - field_change
   * - 2
     - raster_violation
   * - 3
     - field_broken
   * - 4
     - video_loss
   * - 5
     - reset_release
   * - 6
     - capture_fifo_high
   * - 7
     - row_invalid
   * - 8
     - window_wait
   * - 9
     - row_not_matched
   * - 10
     - row_dropped
   * - 11
     - watchdog

The host_guide case arms group 0 on the field change with four entries
before the trigger, captures three fields and dumps:

::

    build/tb/mectl-cosim --cosim tests/cases/host_bringup_only.txt ... trace-arm --group 0 --trigger event --events 0x2 --pre 4 --post 27 : capture 3 guide.pkt : trace-dump trace.tsv trace.vcd

Output of the co-simulation case host_guide at commit 2e281b5:

::

    trace-arm ok TRACE_CTRL 0x0009, TRACE_STATUS armed trigger_index=0 entries=0
    capture ok 3 fields SEQ 0..2 to guide.pkt, 0 with an invalid verdict, 0 earlier packets dropped
    trace-dump ok 32 entries of group 0, trigger at entry 4 to trace.tsv and trace.vcd

The table has one line per entry: index, time stamp in clk_core cycles
since the arm, group, trigger flag, event-only flag, event names, the 224
data bits in hex (bit 223 first) and the decoded fields of the group.
Lines 1, 5 and 6 of trace.tsv from that run (the header, the trigger
entry and the first matched block after it):

::

    # index time group trigger event_only events data[223:0] fields
    4 6451 0 1 1 field_start,field_change 00000000000000000000000000000000000000000000000000000000 cost0=0 cost1=0 cost2=0 cost3=0 cost4=0 cost5=0 cost6=0 cost7=0 winner=0 matched=0 single=0 counter=0 block_column=0 block_row=0 sequence=0 vector_word=0x00000000
    5 9755 0 0 0 window_wait 000000000000c00045900100001d1a645d816405dc17705e017805d8 cost0=1496 cost1=1504 cost2=1504 cost3=1500 cost4=1500 cost5=1424 cost6=1496 cost7=1689 winner=5 matched=1 single=1 counter=0 block_column=0 block_row=0 sequence=1 vector_word=0xC0004590

The trigger entry is event-only: the field change stored an entry with
its events and no sample. Entry 5 is block 0 of row 0 of SEQ 1, whose
winner, slot 5 with cost 1,424, gives the vector word 0xC0004590 that
the capture holds for that block. The case checks every traced block of
a captured row against the capture in the same way.

In the VCD file one time unit is 1 ns, and each entry is placed at its
time stamp times 20 ns. The signals are index, group, trigger,
event_only, events, one signal per event, data0 to data6 and the decoded
fields of the group, all in scope ``trace``. Entry 0 of that run, stamp
6128, is at ``#122560``.

The immediate trigger stores from the arm on. Output of the co-simulation
case host_trace at commit 2e281b5, which traces 101 entries of group 0
during a capture:

::

    trace-arm ok TRACE_CTRL 0x0001, TRACE_STATUS armed trigger_index=0 entries=0
    capture ok 6 fields SEQ 4..9 to trace_capture.pkt, 0 with an invalid verdict, 1 earlier packets dropped
    trace-dump ok 101 entries of group 0, trigger at entry 0 to trace.tsv and trace.vcd

Runs behind this note
---------------------

Every case was run with ``tools/run_host_tests.py NAME`` on
build/tb/mectl-cosim, built by ``make -C sim/tb cosim`` at commit 2e281b5,
and each kept its output in build/hosttests/NAME. The commands are the
lines of the case files. Every case below passed, its checks and the
testbench's own checks included (``cosim PASS``).

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Shown in
   * - host_guide
     - host_bringup_only
     - steps 1, 3 and 4, trace
   * - host_identity
     - host_session
     - LEDs
   * - host_main_pll_hold
     - host_main_pll_hold
     - step 1
   * - host_phase_3ns, host_phase_5ns
     - host_phase_3ns, host_phase_5ns
     - step 2
   * - host_phase_usb_restart
     - host_session
     - step 2
   * - host_check, host_check_flip
     - host_session
     - step 5
   * - host_cut_check, host_cut_check_flip
     - host_cut
     - steps 4 and 5
   * - host_trace
     - host_session
     - trace

The scene-cut host cases host_cut_check and host_cut_check_flip (scenario
host_cut, a cut every eight source fields) and the refreshed blocks of
steps 4 and 5 were run at commit d5863bf, with every other case of ``make
host-test``, and all 20 passed with ``cosim PASS``.

The same cases were run before at fea34e1 and feef1fb, which predate the
testbench's freeze model, its run-on after a host session and the new
phase checks. The mectl result lines shown here were the same then, apart
from simulation times in ``sim`` lines and the field counters of the
status in host_phase_usb_restart. Every case except host_guide,
host_main_pll_hold and host_trace failed then at the testbench's end
checks, and host_phase_5ns also at its former check that the chosen
offset lie within two steps of the middle of the joint window.

What was not run
----------------

- No part of this note was run on a board. The board program
  build/sw/mectl was built and run only on a machine without an FT232H,
  where it stopped at the open with exit status 2 as in the table of link
  failures. The FT232H EEPROM setting was not written.
- The bitstream was not loaded. The openFPGALoader command lines follow
  its help text and manual page, and ``--detect`` has not been seen to
  report this device.
- No timing figure of this note is measured. The SDRAM and USB budgets
  rest on the assumed figures of the implementation note, the windows of
  the co-simulation come from the testbench's models, and the testbench
  does not corrupt commands at a bad phase.
- The sweep time on a board (about 0.25 s estimated in the
  implementation note) and the check's time on a 1080i field were not
  measured. Every co-simulation run used the reduced raster r64.
- The 1080i60 raster command was not run in co-simulation, since the
  testbench's source sends r64 in these scenarios.
- ``check --after-cut`` was run only on r64. There row 0 of the field
  after the cut needs 17 of its 24 lines, and the freeze still came
  before the next field start in every run. In 1080i row 0 needs 17 of
  540 lines, which leaves more time, but this was not run.
  An earlier form that froze only after the verdict of the field after
  the cut was too late on r64 (field n was SEQ 15 after a cut in SEQ 13).
