FPGA implementation
===================

The FPGA image wraps the SoC block (me_estimator) in a thin top level
(me_top) that holds the PLL, the reset and clock-monitor logic and the I/O
cells. The SoC block sees the same clocks, resets and registered pin
signals that it would see in the SoC.

Top level
---------

me_top instantiates the input buffers of the three clock pins, two
EHXPLLL, me_clock_reset, the SDRAM phase stepper with its crossing,
me_estimator and one I/O register per bus pin.
Every register sits in the I/O logic of its pin. nextpnr-ecp5 packs a
flip-flop into the I/O logic (IOLOGIC on the left and right banks,
SIOLOGIC on the top banks) when the flip-flop carries the syn_useioff
attribute and drives, or is driven by, that one pin. yosys maps the Lattice
I/O register primitives IFS1P3DX, OFS1P3DX and OFS1P3BX to such flip-flops,
so we use them for every rising-edge register. The falling-edge input
registers are plain registers with the attribute, because yosys does not
fold an inverter on the SCLK pin of an IFS1P3DX into the clock mux of the
cell. The USB input registers are plain registers too, so that usb_rxf_n
and usb_txe_n keep their configuration value 1. Each USB input passes a
DELAYG of 127 taps first, which nextpnr packs into the same I/O logic.

.. list-table:: I/O registers
   :header-rows: 1

   * - Pins
     - Cell
     - Clock
     - Value after configuration
   * - vid_y, vid_c
     - input register
     - falling edge of vid_clk
     - 0
   * - sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - OFS1P3BX
     - clk_sdram
     - 1
   * - sdram_cke, sdram_ba, sdram_a, sdram_dqm
     - OFS1P3DX
     - clk_sdram
     - 0
   * - sdram_dq output, enable and input
     - OFS1P3DX, OFS1P3BX, IFS1P3DX
     - clk_sdram
     - 0, released, 0
   * - sdram_clk
     - ODDRX1F with D0 = 1 and D1 = 0
     - clk_sdram_out
     - 0
   * - usb_d output and enable
     - OFS1P3DX, OFS1P3BX
     - rising edge of clk_usb
     - 0, released
   * - usb_d input, usb_rxf_n, usb_txe_n
     - DELAYG and input register
     - rising edge of clk_usb
     - 0, 1, 1
   * - usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
     - OFS1P3BX
     - rising edge of clk_usb
     - 1
   * - led
     - OFS1P3DX
     - clk_core
     - 0

That makes 98 registered pins. Each data pin has its own tristate
register, driven by the inverse of the one enable from the SoC block,
because nextpnr packs a tristate register into the I/O logic only when it
drives a single pin. The input, output and tristate registers of one I/O
cell share their set and reset signal. The SoC block drives safe values
while it is in reset, so most pins follow it one cycle later, and their
registers carry no run-time reset. Configuration gives the values in the
table. The USB registers are the exception. rst_usb_n sets or clears them
asynchronously, because clk_usb stops with its PLL and comes back only
after the PLL has relocked, and a register that waited for an edge would
hold usb_wr_n or usb_rd_n low into the first 64 usb_clk cycles after the
bridge restarts.

usb_reset_n follows rst_button_n through the buffers alone, because the
bridge stops usb_clk while it is held in reset. The spare pins are held as
inputs with the pull-down of the constraint file.

The SoC block gets every registered input one cycle after the edge that
launched it, and every output leaves one cycle after the SoC block drives
it. An input taken on the falling edge reaches the first rising-edge
register of the SoC block half a period later, which nextpnr times as an
ordinary path of its clock. The USB inputs are taken on the rising edge
after the one that launched them at the bridge, so the host bridge sees
the pins of the cycle in which it drove a strobe three edges after it
loaded the strobe (LOOP = 3 in me_host, one more than with the
falling-edge inputs). The bridge writes one byte and then waits for its
usb_txe_n result, so it writes one byte every three cycles, 20 MB/s. The
specification derives the link bounds from that rate (Host link).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - clk_osc, clk_ref
     - 25 MHz
     - oscillator on the PLL input pin C25 (URC_GPLL0T_IN), bank 2, also clk_ref for the clock monitors and the phase stepper
   * - clk_sdram
     - 133.33 MHz
     - CLKOP, divide by 6, PLL feedback
   * - clk_sdram_out
     - 133.33 MHz, 2.97 ns after clk_sdram at configuration, stepped at run time
     - CLKOS, divide by 6
   * - clk_core
     - 50 MHz
     - CLKOS2, divide by 16
   * - clk_video
     - 74.25 or 74.176 MHz
     - vid_clk on PCLKT6_0 (H2), bank 6
   * - clk_usb
     - 60 MHz, 2 fine steps (0.35 ns) ahead of CLKOP of its PLL
     - CLKOS of the USB PLL, from usb_clk on the PLL input pin A2 (ULC_GPLL1T_IN), bank 0

The PLL runs its VCO at 800 MHz (25 MHz / 3 x 16 x 6). This is the only
VCO frequency in the 400 to 800 MHz range that gives both 133.33 MHz and
exactly 50 MHz, so the ASIC core clock divider maps to CLKOS2. nextpnr
places the PLL at EHXPLL_UR, next to its input pin.

The USB PLL takes usb_clk at 60 MHz with CLKI_DIV = CLKFB_DIV = 1 and
runs its VCO at 720 MHz (CLKOP_DIV = 12), so one fine step is 173.6 ps.
CLKOP is the feedback (FEEDBK_PATH CLKOP) and drives nothing else. The
loop puts CLKOP, after its network, on the reference edge, so CLKOP's own
CPHASE cancels and an offset must come from another output. clk_usb is
CLKOS with CPHASE 10 and FPHASE 6 against CLKOP's 11 and 0, which puts it
0.35 ns ahead of CLKOP, the phase chosen in the USB budget below. The
monitor of usb_clk watches the pin buffer output, because nextpnr finds no
route from the REFCLK output of the PLL to a global network.

The phase of an output is CPHASE + FPHASE / 8 VCO periods from the common
start. CLKOP has CPHASE 2, and CLKOS has CPHASE 4 and FPHASE 3, so it lags
by 19 steps of 156.25 ps, 2.97 ns or 142.5 degrees. The SDRAM budget below
sets this value. One fine step is 7.5 degrees of clk_sdram, and 48 steps
make one clk_sdram period.

The phase of clk_sdram_out can also be moved at run time, through the
dynamic phase port of the PLL, so that a board whose pin figures differ
from the budget needs no new bitstream. The host writes a target offset
to SDRAM_PHASE (interface note, host bridge registers), and me_phase_step
on clk_ref steps the port until the applied offset equals the target.
PHASESEL is tied to 00, which selects CLKOS, so clk_sdram and clk_core
never move and the PLL feedback (CLKOP) is never stepped. For each step
the stepper sets PHASEDIR, raises PHASESTEP one clk_ref cycle later,
holds it high for one cycle and then waits 26 cycles before the next
step, so one step takes 28 clk_ref cycles (1.12 us). The applied offset is
counted on the falling edge of PHASESTEP. PHASELOADREG is tied low.
nextpnr does not time the paths from the stepper to the PLL port. The
5 ns that the port needs are met by the spacing in whole clk_ref cycles
(40 ns), which the stepper test checks against the PLL model.

The stepper, its target and its applied offset sit on clk_ref behind the
power-up reset alone, so no USB domain reset, usb_clk loss or USB PLL
unlock reaches them, and a clk_usb that stops or glitches while its PLL
relocks cannot corrupt the count. The host bridge only forwards the
target, through me_ref_link:

- A write crosses as an event in a four-phase handshake (me_handshake),
  which delivers it at most once, also when the USB side is reset in the
  middle. A level crossing would instead deliver the USB side's reset
  value after every USB reset and step the phase back. The word carries
  the target twice, the second copy inverted, and the clk_ref side drops
  a word whose copies differ. The same word carries the clear of
  RESET_STATUS bit 12.
- The applied offset returns in Gray code through two-flop synchronizers,
  since it moves one step at a time. The target returns through
  synchronizers and is taken once two successive copies agree, since it
  holds for the whole handshake. Bit 16 reads 1 while a write waits to be
  sent, while the handshake is open and while the clk_ref side steps. The
  handshake's ready returns only after its acknowledge has crossed both
  ways, by which time the stepping flag, raised on the clk_ref edge that
  took the word, has crossed too.

We had no Lattice document on the port (the ECP5 and ECP5-5G sysCLOCK
PLL/DLL Design and Usage Guide was not available to us), so its behaviour
is taken from the PLL module that the Project Trellis ECP5 PLL
configuration calculator (ecppll, version 1.4) writes with its --dynamic
option. Its port comments give the select, direction, edge, step size and
pulse widths, and the other rows of the table are our own assumptions.
Every row is marked [A].

.. list-table:: Dynamic phase port as assumed
   :header-rows: 1

   * - Item
     - Assumed behaviour
   * - PHASESEL
     - 00 CLKOS, 01 CLKOS2, 10 CLKOS3, 11 CLKOP [A]
   * - PHASEDIR
     - 0 later (lagging), 1 earlier (leading) [A]
   * - PHASESTEP
     - one step on the falling edge, after at least 5 ns high, with PHASESEL and PHASEDIR steady 5 ns before that edge [A]
   * - step size
     - one eighth of a VCO period, 156.25 ps at 800 MHz, 45 degrees of the VCO [A]
   * - wrap
     - the phase is taken modulo one output period, so 48 steps return to the same edge [A]
   * - settling
     - the output is at its new phase within 1 us of the step, and the feedback loop is not disturbed [A]
   * - static setting
     - CPHASE and FPHASE still set the phase at configuration and after a PLL reset [A]
   * - loss of lock
     - a step taken before a loss of lock is kept after relock, since RST stays low [A]
   * - PHASELOADREG
     - a falling edge after 10 ns high returns the selected output to its static phase [A], not used

The five clock domains (clk_ref, clk_core, clk_sdram, clk_video and
clk_usb) are treated as asynchronous to each other. nextpnr reports the
paths between them but does not time them, so every crossing goes through a
crossing cell and none relies on the phase of the PLL outputs.
clk_sdram_out clocks the ODDRX1F of sdram_clk and nothing else.

Resets and clock monitors
-------------------------

me_clock_reset makes one reset per domain. Each asserts as soon as one of
its sources asserts and releases on its own clock, after a three-flop
synchronizer and a further 64 cycles of that clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Shortest assertion
   * - rst_core_n
     - PLL unlock, soft reset bit 0, rst_button_n
     - 67 x 20 ns = 1.34 us
   * - rst_sdram_n
     - PLL unlock, soft reset bit 1, rst_button_n
     - 67 x 7.5 ns = 0.50 us
   * - rst_video_n
     - video clock lost, soft reset bit 2, rst_button_n
     - 67 x 13.47 ns = 0.90 us
   * - rst_usb_n
     - usb_clk lost at the pin, USB PLL unlock
     - 67 x 16.67 ns = 1.12 us

The slowest clock is clk_core. The shortest assertion, 0.50 us, is 25
clk_core periods, above the 16 periods (320 ns) that every crossing cell
needs to see a reset of its other side. A glitch on rst_button_n therefore
still gives full-length resets.

rst_sdram_n fans out to every clk_sdram unit of the die, the line RAM
write ports of the core included. On release 1.1 its route through a
shared inverter to the line RAM write copies was the worst clk_sdram
path of the committed seed (0.647 ns of slack). Every clk_sdram unit
therefore takes the reset through its own release flop, which clears
with rst_sdram_n and releases one edge after it: seven in me_fieldmem's
units, six in me_estimator for the FIFO sides and crossing cells, and
one per group of eight line RAM write ports in me_window. The placer
puts each flop by its unit, so the long route ends at a flop with no
logic on it. Synthesis merges identical flops, and keep on the register
alone did not stop it, so every release process carries keep, and
tools/release_flops.py fails the synthesis when two copies share a flop.
The synchronizers that tell clk_core and clk_usb about the
SDRAM reset take rst_sdram_n in its own polarity, so no inverter is
shared with the reset pins. The release flops feed the crossing cells'
reset synchronizers, which is the row "SDRAM unit release into FIFO resets"
of flow/crossings.tsv. On the seeds of release 1.2 the reset route is no
longer the worst clk_sdram path. On the committed seed that path is the
SDRAM sequencer's ready decision, nine LUT levels with 2.02 ns of logic
and 4.26 ns of routing and no route longer than 0.89 ns
(runs/release-1.2.md).

The soft-reset bits come from the host bridge on clk_usb and are held for
64 clk_usb cycles. Each is taken into its domain by a two-flop synchronizer
that is reset only by the hard sources of that domain, so the domain reset
does not clear its own request.

The video clock and usb_clk are watched on clk_ref, the oscillator, so a
main PLL that never locks still lets the USB domain out of reset and the
host can read RESET_STATUS. usb_clk is watched at its pin, ahead of its
PLL. A free-running divider in the watched domain toggles at clk / 32, a
two-flop synchronizer brings the toggle to clk_ref, and an edge is
expected every 16 periods of the watched clock (216 ns for video, 267 ns
for USB). A clock with no edge for 50 clk_ref cycles (2 us) is lost. Its
reset asserts at once and stays asserted until 1,024 edges have arrived
without another loss, 221 us for video and 273 us for USB.

The USB domain runs only while usb_clk is present and the USB PLL is
locked. LOCK is synchronized into clk_ref for the release and the sticky
event, and the raw LOCK also asserts rst_usb_n at once, because the PLL
output may be off frequency before clk_ref sees the unlock. A stopped
usb_clk drops LOCK after two reference periods in our model, so in
practice the USB reset asserts within about 35 ns of the last edge,
before the monitor's 2 us. The clk_ref side keeps a sticky flag, set when
the USB domain goes from running to stopped, that RESET_STATUS bit 12
shows and clears through the SDRAM_PHASE crossing, so the USB reset it
causes does not clear it.

The dividers, the monitors and every clk_ref register have no reset input
other than a four-flop power-on chain on clk_ref. The reset of the
watched domain waits for them, and the USB monitor must keep running
through a button press or a PLL unlock. The dividers start from their
configuration value. Note that the monitors stop with the oscillator, and
then both clock reports keep their last value.

The output of the power-on chain, rst_ref_n, is also the SoC block's
rst_por_n. It is released at the fourth clk_ref edge after configuration,
at most 4 x 40 ns = 0.16 us, and is never asserted again. Every domain
reset is released later in every case. rst_core_n and rst_sdram_n count
their synchronizer and hold cycles only once the PLL has locked, which is
never before configuration ends, so rst_sdram_n comes at least
66 x 7.5 ns = 0.49 us and rst_core_n at least 1.32 us after it.
rst_video_n and rst_usb_n wait for their clock monitors, which the
power-on chain holds in reset. The smallest margin, 0.33 us to
rst_sdram_n, is 16 clk_core periods, twice the eight that the SoC block
needs. Both crossings of rst_por_n are rows of flow/crossings.tsv: the
register bus divider's synchronizer, and the SDRAM controller's power-up
flag, whose bound of eight clk_sdram periods (60 ns) lies well inside the
0.33 us before rst_sdram_n releases the controller.

A button press resets the USB bridge through usb_reset_n. The bridge then
stops usb_clk, and rst_usb_n follows from the clock loss about 2 us later.

pll_locked and the USB PLL's LOCK go to the SoC block as the PLLs give
them. The SoC block synchronizes them and video_clock_present.

Pin plan
--------

tools/pinplan.py reads the Trellis I/O database of the LFE5U-85F and writes
constraints/me_top.lpf. Each interface takes the free pins of its banks
nearest to its clock pin, or to the middle of the right side for the
SDRAM, and leaves the pins with a special function (PLL inputs, clock
inputs, VREF) to the clocks. Every pin is LVCMOS33.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - Interface
     - Pins used
   * - 0, 1
     - top
     - USB FIFO, reset button, LEDs, spares
     - 25 + 2
   * - 2
     - right, upper
     - oscillator, SDRAM clock, command and address
     - 21
   * - 3
     - right, lower
     - SDRAM data and byte masks
     - 36
   * - 6, 7
     - left
     - video
     - 12 + 9
   * - total
     -
     -
     - 105 of 259

.. list-table:: Drive settings
   :header-rows: 1

   * - Pins
     - DRIVE (mA)
     - SLEWRATE
     - PULLMODE
   * - sdram_clk
     - 12
     - FAST
     - NONE
   * - other SDRAM outputs and sdram_dq
     - 8
     - FAST
     - DOWN on sdram_dq, NONE otherwise
   * - usb_d, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
     - 8
     - FAST
     - DOWN on usb_d, NONE otherwise
   * - usb_reset_n
     - 4
     - SLOW
     - NONE
   * - led
     - 8
     - SLOW
     - NONE
   * - spare
     - 4
     - SLOW
     - DOWN
   * - vid_y, vid_c, vid_clk, usb_clk
     - input
     -
     - DOWN
   * - usb_rxf_n, usb_txe_n, rst_button_n
     - input
     -
     - UP
   * - clk_osc
     - input
     -
     - NONE

.. list-table::
   :header-rows: 1

   * - Port
     - Bank
     - Pins, bit 0 first
   * - clk_osc
     - 2
     - C25
   * - vid_clk
     - 6
     - H2
   * - usb_clk
     - 0
     - A2
   * - vid_y[9:0]
     - 6, 7
     - J1, L3, J4, M4, L2, M1, K1, L1, J6, K6
   * - vid_c[9:0]
     - 6, 7
     - H4, L5, N1, N3, M3, F5, F4, H6, P4, P5
   * - sdram_clk
     - 2
     - J23
   * - sdram_cke
     - 2
     - M23
   * - sdram_cs_n
     - 2
     - J21
   * - sdram_ras_n
     - 2
     - K21
   * - sdram_cas_n
     - 2
     - H23
   * - sdram_we_n
     - 2
     - L22
   * - sdram_ba[1:0]
     - 2
     - F22, F23
   * - sdram_a[11:0]
     - 2
     - H21, F25, F26, E23, F24, D25, E26, E24, D26, D23, D24, B26
   * - sdram_dqm[3:0]
     - 3
     - J26, L24, L25, M26
   * - sdram_dq[31:0]
     - 3
     - K26, L26, N26, N24, M24, P23, P22, P21, N23, R23, T22, R21, T23, V23, U22, U21, U23, W23, V21, W22, W21, T24, U24, R24, P24, P25, P26, T25, R26, V26, U25, U26
   * - usb_d[7:0]
     - 0
     - B4, A4, D5, C5, E6, D6, C6, B6
   * - usb_rxf_n
     - 0
     - A5
   * - usb_txe_n
     - 0
     - A6
   * - usb_rd_n
     - 0
     - A8
   * - usb_wr_n
     - 0
     - A9
   * - usb_oe_n
     - 0
     - B8
   * - usb_siwu_n
     - 0
     - C8
   * - usb_reset_n
     - 0
     - E8
   * - rst_button_n
     - 0
     - D8
   * - led[7:0]
     - 0
     - D9, C9, E10, D10, C10, B10, A10, A11
   * - spare[1:0]
     - 1
     - B13, B14

Floorplan
---------

The pins fix the ends of every interface, and no placement constraint is
used. Video enters on banks 6 and 7 of the left side (column 0, rows 35 to
71), the SDRAM pins take banks 2 and 3 on the right (column 126, rows 11
to 89), and the USB FIFO, the button and the LEDs sit along the top (row
0). The main PLL is placed at EHXPLL_UR (125,4), beside the oscillator
pin, and the USB PLL at EHXPLL_UL (1,4), beside usb_clk on A2. The
LFE5U-85F has its block RAMs in rows 22, 46, 70 and 82 and its multipliers
in rows 10, 34 and 58, each running across the die, so the line window and
the engines are spread along those rows rather than placed as blocks.

The table gives the placement of the committed seed (seed 3) of release
1.2, commit a5e2a87, from tools/placement_png.py --boxes on the routed
netlist (runs/pnr-release12-seed3-units.png). Columns and rows are tile
coordinates, and the box holds every cell of the unit. The register bus
and trace row holds the trace unit with its dump FIFO, and the crossings
row the crossing cells, the reset release flops and the top level.

.. list-table:: Units on the committed seed
   :header-rows: 1

   * - Unit
     - Cells
     - Columns
     - Rows
     - Centre
   * - line window
     - 16,767
     - 4 to 90
     - 7 to 85
     - (42,50)
   * - engines
     - 20,152
     - 4 to 119
     - 8 to 85
     - (54,46)
   * - candidate generator, vector store
     - 1,705
     - 55 to 120
     - 35 to 82
     - (92,71)
   * - core control, selection
     - 6,664
     - 26 to 124
     - 14 to 73
     - (95,48)
   * - field memory
     - 4,850
     - 55 to 124
     - 16 to 72
     - (110,44)
   * - capture, with its FIFO
     - 2,002
     - 62 to 116
     - 13 to 73
     - (101,58)
   * - host bridge
     - 1,289
     - 13 to 102
     - 2 to 42
     - (88,22)
   * - register bus, trace
     - 3,693
     - 84 to 124
     - 12 to 59
     - (110,27)
   * - crossings, top level
     - 5,759
     - 0 to 126
     - 0 to 89
     - (94,36)

.. list-table:: Block RAM and multiplier rows on the committed seed
   :header-rows: 1

   * - Unit
     - Block RAMs (row: count)
     - Multipliers (row: count)
   * - line window
     - 22: 34, 46: 34, 70: 28, 82: 6 (columns 4 to 82)
     -
   * - engines
     - 46: 4 (coefficients)
     - 34: 49, 58: 47
   * - candidate generator, vector store
     - 70: 19, 82: 13 (columns 55 to 120)
     -
   * - capture FIFO
     - 70: 4 (columns 102 to 109)
     -
   * - field memory
     - 22: 1, 46: 2
     -
   * - trace buffer
     - 22: 8 (columns 100 to 116)
     -
   * - readout and vector FIFOs
     - 22: 2, 70: 1
     -

Most of the design follows its pins and its block rows:

- The field memory sits against the SDRAM pins on the right, centred at
  column 110, with the capture logic and its FIFO beside it (columns 62
  to 116), because the capture's input registers sit in the I/O logic of
  the left pins and its outputs go to the FIFO.
- The host bridge, the register bus and the trace unit sit below the USB
  pins at the top and towards the right, and the USB PLL at the top left
  feeds the host bridge's I/O registers.
- The line window's 102 RAMs take the left two thirds of all four RAM
  rows (columns 4 to 82), and the candidate generator the right end of
  the two lower rows. The engines' multipliers lie in rows 34 and 58
  between them. The write port of the line RAMs is on clk_sdram, so the
  RAMs at the left end are about 100 columns from the field memory. A
  write port register per group of eight RAMs, with its own reset release
  flop kept apart in synthesis, carries that distance.
- The trace unit's taps come from every unit, and each tap is registered
  at its source, so the long routes are register to register.

At V = 7 (M = 32) the line window has 96 RAMs, and the design uses 150
block RAMs and 32,185 logic cells on the same seed, against 156 and 33,992
at V = 8 (runs/release-1.1.md).

The placement moves between seeds more than the table suggests. On seed 1
of an earlier release run the capture FIFO's block RAMs went to columns
55 to 60, at the left end of the RAM rows that the candidate generator
filled, and the field writer spread over columns 65 to 119. We shortened
the logic behind that spread instead of constraining it (clk_sdram closure
run record). A region that kept the field memory and the capture FIFO in
columns 88 to 126 and rows 20 to 91 was tried with nextpnr's pre-place
script. It lowered clk_sdram Fmax on seeds 1, 3 and 4 and failed seed 3 at
130.60 MHz, each time on the line window's write port, so no placement
constraint is used.

External interface budgets
--------------------------

nextpnr does not time paths to and from pins, so every external interface
has a budget on paper. Figures marked [A] are assumed. The FPGA figures
stand in for the grade 8 values of the ECP5 data sheet, which we did not
have, and the board figures for a daughtercard that is not laid out yet.
Each must be replaced by its real value before the board is built, and the
budget worked again.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
   * - clock pin to I/O register clock, primary clock pin (t_ins)
     - 2.5 to 4.0 ns [A]
   * - I/O register clock to output pad, register or ODDRX1F (t_co)
     - 1.5 to 3.0 ns [A]
   * - pad to input register, no input delay (t_in)
     - 0.8 to 1.5 ns [A]
   * - input register setup and hold
     - 0.3 ns each [A]
   * - skew between sdram_clk and a command pad at the pins
     - 0.5 ns [A]
   * - skew between the clk_sdram and clk_sdram_out networks
     - 0.3 ns [A]
   * - board trace
     - 0.3 to 0.7 ns [A], traces of one interface matched to 0.1 ns [A]
   * - SDRAM at CL3 and 133 MHz
     - tAC 5.4 ns, tOH 2.5 ns, tIS 1.5 ns, tIH 0.8 ns [A]
   * - video source, data after its clock edge
     - 1.0 to 5.0 ns [A]
   * - USB bridge, data, RXF# and TXE# after CLKOUT
     - 1.0 to 7.15 ns [A]
   * - USB bridge, setup and hold of its inputs to CLKOUT
     - 8.0 ns and 0 ns [A]
   * - usb_clk pin to the phase detector of the USB PLL (t_pll)
     - 0.8 to 1.5 ns [A], taken equal to t_in
   * - PLL output phase error, static offset and phase setting together
     - +/-5% of the output period, +/-0.83 ns at 60 MHz [A]
   * - PLL output period jitter below 100 MHz
     - 0.025 UI peak to peak, 0.42 ns at 60 MHz [A]
   * - clock network skew between the PLL feedback and the USB I/O registers
     - +/-0.3 ns [A]
   * - CLKOUT jitter that the USB PLL does not follow
     - 0.3 ns peak to peak [A]
   * - DELAYG tap in USER_DEFINED mode
     - 25 ps [A], spread +/-25% [A] over process, voltage and temperature

SDRAM
~~~~~

Times are taken from the clk_sdram edge at the I/O registers that launches
a command (edge 0). T is 7.5 ns and D is the lag of clk_sdram_out.

The command and the SDRAM clock leave through the same kind of cell, so
for commands and write data only their skew and the phase matter. The
SDRAM samples a command on the sdram_clk edge D after its launch.

- setup: D - 0.5 - 0.1 - 0.3 >= tIS = 1.5, so D >= 2.4 ns
- hold: T - D - 0.5 - 0.1 - 0.3 >= tIH = 0.8, so D <= 5.8 ns

The SDRAM edge that takes a READ command comes D + t_co + board after edge
0. With CAS latency 3 the word is valid at the SDRAM from 2T + tAC to
3T + tOH after that edge. It then crosses the board and the input buffer
and is taken by the input register on clk_sdram edge 4, at 30 ns.

- latest arrival: D + 3.0 + 0.7 + 15.0 + 5.4 + 0.7 + 1.5 + 0.3 (setup) + 0.3 (skew) <= 30.0, so D <= 3.1 ns
- earliest change: D + 1.5 + 0.3 + 22.5 + 2.5 + 0.3 + 0.8 - 0.3 (hold) - 0.3 (skew) >= 30.0, so D >= 2.7 ns

The read window is 0.4 ns wide, from 2.7 to 3.1 ns, and lies inside the
command window. We take D = 19 x 156.25 ps = 2.97 ns, the fine phase step
nearest its middle.

.. list-table::
   :header-rows: 1

   * - Path
     - Margin at D = 2.97 ns
   * - command and write setup
     - 0.57 ns
   * - command and write hold
     - 2.83 ns
   * - read setup
     - 0.13 ns
   * - read hold
     - 0.27 ns

No input delay is needed, because the window falls on an edge of clk_sdram
as it is. The read margins are small and rest on assumed figures, so the
phase is set at bring-up from a memory test at each step (SDRAM phase
bring-up below).

With an SDRAM_PHASE offset of k steps, D = (19 + k) x 156.25 ps [A]. One
step is 0.156 ns, 39% of the 0.4 ns read window, so on the assumed figures
exactly two offsets lie inside the window and the next one on each side
fails. Commands and write data pass from k = -3 (D = 2.50 ns) to k = +18
(D = 5.78 ns), so the read window sets the passing range.

.. list-table:: Margins by offset
   :header-rows: 1

   * - Offset k
     - D
     - Read setup
     - Read hold
     - Command setup
     - Command hold
   * - -2
     - 2.66 ns
     - 0.44 ns
     - -0.04 ns
     - 0.26 ns
     - 3.14 ns
   * - -1
     - 2.81 ns
     - 0.29 ns
     - 0.11 ns
     - 0.41 ns
     - 2.99 ns
   * - 0
     - 2.97 ns
     - 0.13 ns
     - 0.27 ns
     - 0.57 ns
     - 2.83 ns
   * - +1
     - 3.13 ns
     - -0.03 ns
     - 0.43 ns
     - 0.73 ns
     - 2.68 ns

A step moves one rising edge of sdram_clk, so one SDRAM clock period is
0.156 ns longer (later) or shorter (earlier) than 7.5 ns. The short period
of 7.34 ns is within tCK at CAS latency 3 for a part rated at 143 MHz or
faster [A]. Reads within the settling time of a step may return wrong
data, and the controller's own timing does not change, because clk_sdram
is not stepped. Should the measured read window lie outside the command
window, a fixed DELAYG on the data inputs moves it back.

READ_LATENCY is 5. The field memory presents READ to the output registers
in cycle n, the output registers launch it at edge n + 1, the input
registers take the word at edge n + 5, and the word is on sd_dq_in during
cycle n + 5. Write data go with the WRITE command through the same kind of
register, so they reach the SDRAM on the command edge, and sd_dq_oe reaches
the pins on the same edge as the data it enables.

Video source
~~~~~~~~~~~~

T is 13.47 ns at 74.25 MHz. Times are taken from the rising edge of
vid_clk at its pin.

- new data at the register from 5.0 + 0.1 + 1.5 = 6.6 ns
- data held at the register until T + 1.0 - 0.1 + 0.8 = 15.2 ns
- falling edge at the register at T / 2 + t_ins, 9.2 to 10.7 ns
- setup margin 9.2 - 6.6 - 0.3 = 2.3 ns, hold margin 15.2 - 10.7 - 0.3 = 4.2 ns

A rising-edge register would see its clock 2.5 to 4.0 ns after the pin,
between the end of the old data at 1.7 ns and the new data at 6.6 ns, and
the next rising edge falls in the following transition, so the falling
edge is used. At 74.176 MHz both margins grow.

USB FIFO
~~~~~~~~

T is 16.67 ns. CLKOUT and the data take matched traces from the bridge.
Times are taken from the CLKOUT edge at the FPGA pin, and s is the time
from that edge to the clk_usb edge at the USB I/O registers.

- FPGA to bridge: an output leaves s + t_co after the edge and crosses the
  board, so it changes at the bridge from s + 1.5 + 0.3 + 0.3 = s + 2.1 to
  s + 3.0 + 0.7 + 0.7 = s + 4.4 ns after CLKOUT there. The write setup to
  the next edge is 16.67 - 8.0 - (s + 4.4) = 4.27 - s and the write hold
  s + 2.1.
- Bridge to FPGA: new data reach the register by 7.15 + 0.1 + 1.5 + D =
  8.75 + D ns after the edge and are held until T + 1.0 - 0.1 + 0.8 + D =
  T + 1.7 + D, where D is the input delay. Taken on the next rising edge,
  at T + s, the read setup is 7.62 + s - D and the read hold 1.4 + D - s.

On the release 1.1 design usb_clk clocked the registers straight from
D13 (s = t_ins, 2.5 to 4.0 ns) and the inputs were taken on the falling
edge. That left 0.27 ns of write setup, the smallest USB margin, and its
size rested on t_ins, for which no figure was sourced.

With the USB PLL, s is the PLL input delay plus the phase of clk_usb
against CLKOP, because the loop cancels the clock network delay up to the
skew between the feedback and the I/O registers:

- s = t_pll + p + e, where p = -2 x 173.6 ps = -0.35 ns is the phase of
  CLKOS against CLKOP and e the sum of the spreads.
- e lies within +/-(0.83 + 0.21 + 0.3 + 0.15) = +/-1.49 ns: the phase
  error, half the output jitter, the network skew and half the CLKOUT
  jitter. We add them linearly.
- s therefore lies from 0.8 - 0.35 - 1.49 = -1.04 ns to 1.5 - 0.35 + 1.49 =
  2.64 ns, a spread of 3.68 ns.

Each margin must keep 1.0 ns, so s must stay within -1.1 ns (write hold)
and the smaller of 3.27 ns (write setup) and D_min + 0.4 ns (read hold),
and above D_max - 6.62 ns (read setup). An input delay of 2.0 ns (80
taps) with its spread of 1.5 to 2.5 ns leaves a window from -1.1 to 1.9
ns, 3.0 ns wide, narrower than the 3.68 ns of spread, so the read hold
would fall to 0.26 ns at the late end. We take the largest setting, 127
taps or 3.175 ns nominal, 2.38 to 3.97 ns with its spread. The window is
then -1.1 to 2.78 ns, 3.88 ns wide, and its middle, 0.84 ns, calls for
p = 0.84 - 1.15 = -0.31 ns. The nearest fine step is -2 (-0.35 ns).

.. list-table:: USB margins on the assumed figures
   :header-rows: 1

   * - Path
     - Release 1.1 (D13, falling-edge inputs)
     - USB PLL, p = -0.35 ns, D = 80 taps
     - USB PLL, p = -0.35 ns, D = 127 taps
   * - write setup
     - 0.27 ns
     - 1.63 ns
     - 1.63 ns
   * - write hold
     - 4.6 ns
     - 1.06 ns
     - 1.06 ns
   * - read setup
     - 1.78 ns
     - 4.08 ns
     - 2.61 ns
   * - read hold
     - 5.74 ns
     - 0.26 ns
     - 1.14 ns

With 127 taps every path keeps at least 1.0 ns on the assumed figures,
and the write hold, at 1.06 ns, is the smallest. The result rests on
figures that are all assumed:

- The tap delay is the largest unknown. The read hold needs D_min >= 2.24
  ns, which with a spread of +/-25% holds for a nominal tap of 23.6 ps or
  more. With 20 ps taps the read hold would be 0.66 ns.
- The PLL's phase error dominates the spread. We counted the phase error
  and the static offset as one figure, as they were quoted, and if the
  data sheet gives them separately both must be added.
- t_pll is not cancelled by the loop and is taken equal to t_in.

nextpnr times neither the pins nor a PLL output against its input, so the
phase is set on paper. The models in simulation have no pin or network
delays, so there s = p = -0.35 ns, and the testbench adds 3 ns between the
device's output registers and the bridge model.

Only one static phase fits the window, and a board whose figures differ
needs a new bitstream, because the USB PLL's dynamic phase port is not
used.

SDRAM phase bring-up
--------------------

The phase of clk_sdram_out is set once per board from a memory test at
every step of one clk_sdram period, through the host memory access
(MEM_ADDR and MEM_DATA). The procedure needs only the host bridge and the
SDRAM domain, and the estimator can stay enabled, since the test region
is outside both rings.

Test region and data:

- 256 words, columns 0 to 63 of row 4,095 in each of the four banks (word
  addresses 0x1FFE00 + 0x200000 x bank + column). The field and vector
  rings end at row 1,223, so no field is touched.
- The even words hold a pseudo-random sequence and each odd word the
  complement of the word before, so every DQ bit is read at both levels,
  and the seed changes from step to step so that a stale word never
  passes.

The sweep is done as follows:

1. Write the target -24 (0xE8) to SDRAM_PHASE and wait until bit 16
   reads 0. The applied offset is now -24.
2. Write SOFT_RESET bit 1 and wait until RESET_STATUS bit 1 reads 0. The
   controller then initializes the SDRAM again, so a mode register or
   power-down state garbled by a command taken at a bad phase is cleared.
3. Write MEM_ADDR and the 256 words through MEM_DATA, then write MEM_ADDR
   again and read the 256 words back. MEM_DATA accesses wait out the
   controller's initialization, which after this reset has no power-up
   wait and takes about 40 clk_sdram cycles (0.3 us). The step passes
   when every response has status 0 and every word reads back equal.
4. Record the offset and the result, write the next offset up as the
   target, wait for bit 16 to read 0, and repeat from step 2 until the
   offset +23 has been tested. That is 48 offsets, one whole period.
5. Take the longest run of passing offsets, counted round the period
   (offset +23 is next to -24), and its middle step. For a run of even
   length take the earlier of the two middle steps.
6. Write the chosen offset as the target, reset the SDRAM domain as in
   step 2 and run the test of step 3 once more as a check.

The chosen offset is kept by the board's host software and written after
every configuration, since the bitstream setting comes back with it.
Writing it again on a link that was closed and reopened takes no step.

On the assumed figures the run is two offsets long (-1 and 0). A run of
fewer than three offsets leaves less than one step of margin on a side,
and the board figures should then be looked at before the board is used.
A run that wraps round the period, or more than one run, points to a
command window problem instead of a read window one.

One offset costs about 520 register accesses (two SDRAM_PHASE, about two
RESET_STATUS, one SOFT_RESET, two MEM_ADDR and 512 MEM_DATA), each 8 bytes
each way, so about 8.3 kB of link traffic. The host bridge reads the
requests at up to 60 MB/s and writes the responses at 20 MB/s. The table
gives the time for the sweep of 48 offsets. The access time inside the
design is an estimate from the crossing latencies (about 1 us from the
request to the response for MEM_DATA) and has not been measured.

.. list-table:: Sweep time
   :header-rows: 1

   * - Limit
     - Per offset
     - 48 offsets
   * - FIFO bytes, 8 at 60 MB/s and 8 at 20 MB/s an access
     - 0.28 ms
     - 13 ms
   * - MEM_DATA round trip in the design, about 1 us, requests sent in one batch per phase
     - 0.52 ms
     - 25 ms
   * - SDRAM initialization after the soft reset
     - 0.3 us
     - 0.015 ms
   * - host waiting for a response four times an offset, about 1 ms a USB round trip [A]
     - 4 ms
     - 192 ms

With the requests of each phase sent as one batch the sweep takes about
a quarter of a second, set by the host's USB round trips. A host that
waits for every response before it sends the next request needs about
0.5 s per offset and 25 s in all.

Primitive models
----------------

sim/prims holds our own simulation models of the Lattice primitives that
the image instantiates, written from their documented behaviour for the
modes we use. Each model reports an unsupported setting at time zero.

.. list-table::
   :header-rows: 1

   * - Model
     - Modes covered
   * - IB, OB, BB
     - buffers, BB drives while T is low
   * - IFS1P3DX, OFS1P3DX, OFS1P3BX
     - clock enable, asynchronous clear or preset, configuration value
   * - ODDRX1F
     - D0 and D1 taken on the rising edge, D0 sent in the high phase and D1 in the low phase
   * - EHXPLLL
     - CLKOP or CLKOS feedback with the feedback output on the compared reference edges, static phase, dynamic phase steps and phase load on the outputs other than the feedback with the port behaviour assumed in the clock section, four outputs, LOCK after 64 stable reference periods, loss of lock on RST, on a period change over 1% and two reference periods after the last reference edge, relock when the reference returns, and a test hook (model_unlock) that drops LOCK
   * - DELAYG
     - USER_DEFINED mode, a transport delay of DEL_VALUE taps of 25 ps, scaled for every instance by the plusarg +delayg_percent=N
   * - DP16KD
     - equal port widths of 1, 2, 4, 9 or 18 bits, byte enables at 18 bits, NORMAL, WRITETHROUGH and READBEFOREWRITE, NOREG and OUTREG, synchronous reset
   * - PDPW16KD
     - 512 x 36 with byte enables, NOREG and OUTREG, synchronous reset
   * - MULT18X18D
     - signed and unsigned operands, input, pipeline and output registers on CLK0, CE0 and RST0

The block RAM models keep their own bit layout across widths, so mixed
port widths and non-zero INITVAL are not checked against the device. The
PLL model starts its outputs at lock. While locked it puts every output
whose period divides the phase detector period back on its ideal edge
after each compared reference edge, so it follows a reference that drifts
within 1%, without the loop's own jitter or lag. The feedback path has no
delay in the model. A dynamic step moves the next rising edge of its output.
The model reports a step of CLKOP, a second step on one output within one
output period, and a pulse or select change shorter than the port needs,
and counts them in timing_errors.

The PLL model uses delays, so the top-level testbench needs Icarus, or
Verilator with --timing, and a 1 ns / 1 ps time scale. Verilator resolves
an undriven net to 0, so a released BB reads 0 there instead of z.

Each test in sim/prims/tests checks one model, or one FPGA cell view on the
models, and runs a second time with a define (ME_FAULT_name) that breaks
the model. The second run must fail. The clock and reset test runs the
second time with a reset hold of 4 cycles instead of 64. The PLL test runs
four further times, with a model that steps the wrong way
(ME_FAULT_EHXPLLL_DIRECTION), one that steps the wrong output
(ME_FAULT_EHXPLLL_SELECT), one that steps on the rising edge of
PHASESTEP (ME_FAULT_EHXPLLL_EDGE) and one that does not cancel the phase
of the feedback output (ME_FAULT_EHXPLLL_FEEDBACK). The PLL test also runs
the USB PLL settings, with CLKOP and with CLKOS as the feedback, and
checks the feedback output on the reference edges, the phase of the other
output, a reference 0.08% slower, a stopped reference that returns at
another phase and the model_unlock hook. The DELAYG test checks the delay
of 127 taps and a pulse shorter than the delay, and its second run uses a
model without delay.

The stepper test drives the PLL model through me_ref_link and
me_phase_step on separate clk_usb and clk_ref clocks. It checks the
applied offset on both sides and the phase of CLKOS against CLKOP after
each target, that a repeated target takes no step, a target through zero,
a USB reset while stepping, a stopped clk_usb with a USB reset and the
same target written again afterwards, a target replaced while stepping,
the loss flag and its clear, and that the PLL saw no pulse or set-up
shorter than 5 ns. Its second run connects PHASEDIR inverted. The clock
and reset test starts with the main PLL unlocked and checks that the USB
and video domains still leave reset, the USB one only once its PLL has
locked, and covers a USB PLL unlock alone and the sticky loss flag.

FPGA cell views
---------------

The ASIC views in rtl/cells/asic give the ports and the behaviour, and the
FPGA views in rtl/cells/fpga keep both.

me_sram_2p picks the block shape with the fewest EBR for its WORDS and
BITS, the deeper shape on a tie. The 36-bit shape uses PDPW16KD, the
others DP16KD with port A writing and port B reading. A memory deeper than
one block gets a row of blocks per block depth and an output mux that
follows the row of the last read, so rdata holds while ren is low as in the
ASIC view. The output latch of the block is the read register, so the read
latency stays one cycle. Note that its clock-to-output is 4.26 ns at grade
8 in the routed stand-in, which leaves about 3 ns for logic after rdata at
133 MHz. With OUTREG = 1 the cell sets REGMODE OUTREG on every block and
delays the row select of the output mux by one cycle, and the ASIC view adds
a register stage on rdata, so both views give the word two cycles after ren
and hold it while ren is low.

.. list-table:: Shapes of the design
   :header-rows: 1

   * - Memory
     - Shape
     - Blocks
   * - 512 x 36 line RAM, vector FIFO
     - 512 x 36
     - 1
   * - 2,048 x 36 capture FIFO
     - 2,048 x 9
     - 4
   * - 1,024 x 36 readout FIFO
     - 1,024 x 18
     - 2
   * - 512 x 288 trace buffer
     - 512 x 36
     - 8
   * - 128 x 10 coefficient RAM
     - 512 x 36
     - 1

me_mult maps to one MULT18X18D with signed operands and the output register
on CLK0 and CE0, so p changes one cycle after a, b and ce, as in the ASIC
view. The unused clock, enable and reset pins of the multiplier are left
open, because nextpnr cannot route a constant to them.

clk_sdram design rules
----------------------

clk_sdram has the least margin on the die. The paths that missed it on
release 1.0 and the trials after it fall into three groups:

- a synchronized reset or control term entering a deep decision cone, such
  as the video reset through the field writer's take into the capture
  skid's read enable (eleven LUT levels, 6.12 ns of routing on seed 4)
- logic or a long route after a block RAM read port without its output
  register, whose 4.26 ns clock-to-output leaves 3.2 ns of the 7.5 ns
  period (the vector ring's read buffer into the readout skid, the vector
  FIFO into its skid)
- counters and selects whose next value passes a tag mux, an adder and a
  priority chain in one cycle (the refill's lines-written and line-done
  counters, the request row, the sequencer's counter tests)

We therefore keep three rules for the logic on clk_sdram.

1. Every block RAM read port on clk_sdram uses its output register
   (me_sram_2p with OUTREG = 1). A FIFO that must present its next word at
   once keeps it in a look-ahead buffer in the fabric, so that empty, tag
   and take decisions start at a flop.
2. A synchronized reset or control term that feeds a decision cone reaches
   its consumer through a held copy. The copy is a flop fed by the OR of
   the synchronizer's two stages (me_sync_held), so it rises on the same
   edge as the synchronizer output and falls one edge after it. No port
   then accepts a transfer in the cycle after its logic went into reset. A
   copy that only registers the synchronizer output asserts one cycle late
   and must not be used.
3. A decision path (grant, take, freeze, skid read enable, lines-written
   count, in-flight count) is at most about four LUT levels in synthesis,
   as tools/lut_levels.py counts them.

Block RAM read ports
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Read latency (clk_sdram)
     - Fabric side
   * - u_capture_fifo read side
     - 2, then 1 in the look-ahead buffer
     - me_async_fifo with OUTREG = 1, then u_capture_skid
   * - u_vector_fifo read side
     - 2, then 1 in the look-ahead buffer
     - me_async_fifo with OUTREG = 1, then u_vector_skid
   * - u_writer.u_line_buffer
     - 2
     - the output register replaces the write data register
   * - u_ring.u_write_buffer
     - 2
     - the output register replaces the buffer word register, and the
       column 0 and 511 patch follows it
   * - u_ring.u_read_buffer
     - 2
     - the reader waits one cycle in ``R_ALIGN`` before it takes the word

The readout FIFO is written on clk_sdram and read on clk_usb, and the line
RAMs are read on clk_core, so no other block RAM read port runs on
clk_sdram.

The look-ahead buffer of me_async_fifo holds four words. A word fetched in
cycle t leaves the RAM output register in cycle t + 2 and is shown from
the buffer in cycle t + 3. Credits count the words in flight and held,
and four credits keep one word per cycle, which the capture side needs
while the field writer streams a line. The fetch decision reads two flops
that tell whether one or two words were readable in the cycle before,
and discounts the fetch of that cycle. Because the write pointer only
grows outside reset, this late view can delay a fetch but never fetch a
word that is not there.

Held copies
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - Synchronizer
     - Copies and consumers
   * - video_in_reset
     - u_video_rst_sdram
     - field writer, capture skid flush
   * - usb_in_reset
     - u_usb_rst_sdram
     - vector ring, readout skid flush
   * - ring_freeze
     - u_freeze_sdram
     - field writer

Each consumer has its own copy flop, so that the placer can put it next
to that consumer. Synthesis merges flops with equal inputs, so the second
copy takes meta and the first copy instead of the two stages. It rises on
the same edge and releases one cycle after the first copy. The skids take
the second copy, and no word can reach them in that cycle after a reset,
because the FIFO and the vector ring need at least two cycles to offer
one. me_sync_held keeps the stage names meta and stable, so the reset
state and ring freeze rows of flow/crossings.tsv match it unchanged.

The FIFOs apply the same rule at their own ports. The empty flag follows
the read side's view of the write reset in the cycle it arrives, and the
full flag follows the write side's view of the read reset. The full flag
is also decided on flops. The fill is taken against the read pointer of
one cycle before and the write of the last cycle is discounted, so the
FIFO still fills to its depth.

The window command valid of u_window_cmd_cross gets no copy. It is a
one-cycle pulse of the handshake, and a held copy would give it twice.

Decision paths
~~~~~~~~~~~~~~

These changes bring the decision paths toward rule 3:

- the sequencer's counter tests (``wait_zero``, ``act_zero``,
  ``ras_zero``, ``turn_zero``) are flops loaded with each count
- the count tests of each client's request are registered, so the burst
  load is a mux on the registered choice
- the refill registers the slot mask of a pending command, advances a
  slot on a grant or line end of its own tag bit, registers the request
  row per slot, splits the eligibility compares from ``eligible`` and
  registers its restart conditions one cycle ahead (``restart_ready``)
- the event queue keeps its full and non-empty flags in flops
- the ring reader registers its packet test (``read_waiting``)
- the skids show their head word and its valid flag from flops

We counted the levels with tools/lut_levels.py on the netlist of
flow/synth.sh and on the out-of-context netlist of me_fieldmem (the FPGA
view, as in runs/ooc-fieldmem.md), each from a copy of the working tree of
22 December before commit, against the same runs on a copy taken before
the change, whose clk_sdram files are those of commit e25e354.

.. list-table:: clk_sdram cones above four levels, count and deepest
   :header-rows: 1

   * - Unit
     - Whole design, e25e354
     - Whole design, after
     - me_fieldmem alone, e25e354
     - me_fieldmem alone, after
   * - me_field_writer
     - 52, 8
     - 75, 8
     - 42, 5
     - 2, 5
   * - me_sdram_ctrl
     - 64, 7
     - 53, 7
     - 62, 6
     - 0
   * - me_window_refill
     - 142, 8
     - 17, 6
     - 142, 6
     - 12, 5
   * - me_vector_ring
     - 14, 6
     - 3, 6
     - 10, 5
     - 1, 5
   * - me_fieldmem event queue
     - 4, 7
     - 1, 5
     - 2, 5
     - 0
   * - me_async_fifo (capture, vector, readout)
     - 73, 7
     - 5, 7
     - not in the unit
     - not in the unit
   * - me_skid_write
     - 3, 6
     - 0
     - not in the unit
     - not in the unit
   * - total
     - 352, 8
     - 154, 8
     - 258, 6
     - 15, 5

A second round armed the field writer's take one cycle ahead, gave the
sequencer a one-hot copy of its state and took the adders out of the
look-ahead decisions. It brought the whole design to 77 cones above four
levels and 13 above five, the deepest still eight in the sequencer
(runs/sdram-cones.md, section on the take and sequencer cones). A control
word now acts one clk_sdram cycle after it reaches the writer's word
register, and no port timing of the specification or the ordering note
moved. The list below is the state before that round.

A third round wrote the sequencer's next state, counters and command as
flat sums of its decisions, each decision one phase flop and at most
three counter flags, and took the power-up wait's end from a registered
compare. The refill decodes ``lowest`` and compares the range in two
registered steps each, within the four cycles that a grant leaves, and
the ring tests flags loaded with its packet length and a registered last
index. No command moved. The whole design went from 86 cones above four
levels, 14 above five and the deepest nine to 60, 2 and six, with the
sequencer's deepest at five. Alone, the field memory then keeps six
cones of five, all in the always block of the refill's ``next_line``.
In the whole design abc keeps the depth of a chain that is not critical
there, so the sequencer's counter, at most five levels in the unit
alone, reached nine (runs/sdram-cones.md, third round).

Rule 3 is not met yet. Alone, the field memory keeps 15 cones of five
levels. In the whole design abc maps the same RTL deeper, and the counts
move by about 50 between synthesis runs of small changes elsewhere. The
cones that stay are:

- the field writer's take and its actions (``state``, ``req``, ``words``,
  ``line``, the line buffer write), five to eight levels from the kind
  flags of the word register. The writer decides on a word and acts on it
  in one cycle, and its state register collects the actions as a
  priority chain. Splitting the take from the actions costs a pipeline
  stage in the writer and was not done.
- the sequencer's command registers (``cmd0``, ``a0``, ``ba0``,
  ``state``), five to seven levels from ``state``. Every command state
  loads them under its own counter flags, and a one-hot state would
  flatten that chain. The third round removed these cones.
- the refill's ``lowest`` and range terms, five to six levels of Gray
  decode and compare into registered terms that the choice reads one
  cycle later. After the third round they are at most five.
- the look-ahead buffer's held count through the skid's read enable, the
  ring writer's ``lose`` and the ring reader's send flags, and the
  readout FIFO's write pointer, five to seven levels

Flow
----

The flow scripts sit in flow/, and flow/flow.mk gives them make targets.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - flow/synth.sh [dir]
     - yosys on every file of rtl/ except rtl/cells/asic, synth_ecp5 -top me_top -nowidelut, fails if a cell named me_* is left
   * - flow/pack.sh [dir]
     - nextpnr-ecp5 --pack-only, then the resource summary with the I/O register count
   * - flow/pnr.sh seed [dir]
     - place and route with --placer static and --report, the summary, a placement PNG (1,600 pixels, 16 colours, about 40 kB) and ecppack
   * - flow/seeds.sh [dir]
     - synthesis, then seeds 2 (committed), 1, 3 and 4, four at a time; TOP_PARAMS='V=7 M=32' for the other depth (make seeds-v7)
   * - flow/ooc.sh top MHz files
     - one unit alone between registers, with CLOCKS='name=MHz ...' per clock and PARAMS='V=8 ...'
   * - tools/unit_resources.py
     - each unit synthesized alone against the customer's estimates
   * - tools/flow_selftest.sh
     - every checker on a good input and on broken ones

The default build folder is build/pnr. With ESTIMATOR=file, flow/synth.sh
reads that file instead of rtl/top/me_estimator.v, which lets the flow run
on a stand-in. yosys reads with -noblackbox, so an empty module is
synthesized as empty instead of being left as a black box that only
nextpnr would reject. The placement PNG needs rsvg-convert (Debian package
librsvg2-bin).

No run uses --timing-allow-fail or --lpf-allow-unconstrained, and nextpnr
fails on a missed clock by itself. tools/pnr_report.py then reads the JSON
report and the log and fails when a section is missing or cannot be parsed,
when a clock of me_top is missing or has another constraint, when setup or
hold fails, or when fewer than 98 registers sit in I/O logic. nextpnr
prints hold checks only when it finds a violation. The script therefore
takes hold as checked only when the log has the timing summary after
routing, and it cannot give the hold slack of a passing run.

Sign-off needs the committed seed and at least one of the three others to
pass. flow/seeds.sh lists all four and exits with that verdict.

Every nextpnr run takes --threads 1, because the static placer otherwise
starts a pool of eight threads. PLACER=heap selects the other analytical
placer for a comparison run. The static placer has not yet converged on the
whole design. Its block RAM overlap stops at 22 to 26% on seeds 1 to 3
(with and without LUT RAM), while it ends at 0% on a test design with the
same 150 blocks, so the cause lies in the design and is open.

Out-of-context runs
~~~~~~~~~~~~~~~~~~~

flow/ooc.sh wraps the unit in a generated harness. A shift register on the
first clock of the unit drives every input and a loadable shift register
samples every output, so the unit sits between registers and needs five
pins. Every port whose name contains clk is a clock and gets its own
primary clock pin and frequency. The harness adds one LUT of its own at the
outputs and times the unit as if every input came straight from a
register.

Per-unit resources
~~~~~~~~~~~~~~~~~~

tools/unit_resources.py synthesizes the modules of each row of the
customer's table alone and multiplies by the instance count. LUT4 counts a
carry cell as two LUT4 and a distributed RAM as six, as nextpnr does. A
module named in the table but missing from rtl/ makes the table incomplete,
and the script fails. The logic outside the listed modules (the crossing
cells of me_estimator and the glue of me_core) is in no row, so the table
total is below that of the whole design by its size.
