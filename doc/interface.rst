======================
Hanoi-CPD interface
======================

Hanoi-CPD has four interfaces. Samples arrive on a source-synchronous DDR bus on the west side,
reports leave on a 16-bit bus with a forwarded clock on the east side, an SPI register port and the
clock and reset pins sit on the north side, and the scan port is on the south side. All signals
pass through pads of the kit's IO library.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 22 44

   * - Port
     - Dir
     - Side
     - Pad cell
     - Timing
   * - ``core_clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - 100 MHz, 25 MHz in shift mode
   * - ``rst_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - active low, asserted asynchronously
   * - ``spi_sck``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - 25 MHz, low while ``spi_csn`` is high
   * - ``spi_csn``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - active low, settles within 8 ns of a falling ``spi_sck`` edge
   * - ``spi_mosi``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - settles within 8 ns of a falling ``spi_sck`` edge
   * - ``spi_miso``
     - out
     - north
     - ``sg13g2_IOPadOut16mA``
     - changes after falling ``spi_sck``, valid 8 ns before rising ``spi_sck``, 10 pF
   * - ``smp_clk``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - 2 MHz ± 100 ppm forwarded clock, 50% duty cycle
   * - ``smp_data[11:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - settles within 110 ns of each ``smp_clk`` edge
   * - ``smp_frame``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - as ``smp_data``
   * - ``rpt_clk``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - 50 MHz during a frame, low otherwise, 10 pF
   * - ``rpt_data[15:0]``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - output delay 9 ns to rising ``rpt_clk``, 10 pF
   * - ``rpt_valid``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - as ``rpt_data``
   * - ``test_mode``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - static, 1 only in scan test
   * - ``scan_en``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - shift mode, input delay 10 ns
   * - ``scan_in[3:0]``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - shift mode, input delay 10 ns
   * - ``scan_out[3:0]``
     - out
     - south
     - ``sg13g2_IOPadOut16mA``
     - shift mode, output delay 10 ns, 10 pF
   * - VDD, VSS
     - supply
     - N, S, E
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 1.2 V core, five pairs (two north, two south, one east)
   * - IOVDD, IOVSS
     - supply
     - all
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - pad ring, one pair on each side

``test_mode`` must be 0 in functional use. In shift mode ``scan_out[i]`` carries the last register
of chain ``i``; in functional mode its value is not specified. The other ports in test mode are
described in section Test mode.

Sample port
===========

The radio sends one complex word per ``smp_clk`` period. The chip takes I and ``smp_frame`` at the
rising edge and Q at the following falling edge. Inputs settle at most 110 ns after each edge and
stay stable until the next edge, which gives the capture registers 140 ns of setup and no hold
requirement beyond the pad and clock paths.

For each sample index the words carry channels 0 to 15 in order, and ``smp_frame`` is high for
channel 0 only. Samples 0 to 127 of all channels form a symbol and four symbols form a block. The
capture rules for a missing or misplaced ``smp_frame`` and the latency from ``smp_clk`` to buffering
are given in Hanoi-CPD specification, section Sample capture.

Report port
===========

A report frame carries 33 words in the format of Hanoi-CPD specification, section Report frame. Let
``T0 = E_buf + 2,400`` core cycles, where ``E_buf`` is the buffering edge of the last sample of the
block. Times below are in core cycles from ``T0``. Half cycles are falling ``core_clk`` edges, and in
RTL simulation the pads have no delay.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - Time
     - ``rpt_clk``
     - ``rpt_valid``
     - ``rpt_data``
   * - before -2.5
     - low
     - 0
     - 0
   * - -2.5 and -0.5
     - rises (idle edges)
     - 0
     - 0
   * - 2w, for w = 0 to 32
     -
     - 1
     - word ``w``
   * - 2w + 1.5
     - rises, captures word ``w``
     - 1
     - word ``w``
   * - 66
     -
     - 0
     - 0
   * - 67.5 and 69.5
     - rises (idle edges)
     - 0
     - 0
   * - 70.5
     - falls and stays low
     - 0
     - 0

``rpt_clk`` has a 20 ns period and is high for one core cycle in each period. It rises 37 times in a
frame: twice with ``rpt_valid`` low before word 0, 33 times on the words, and twice with
``rpt_valid`` low after word 32. A receiver that registers the port therefore gets edges to use the
last word. Each word leads its capturing edge by 15 ns and changes 5 ns after it. ``rpt_valid`` and
``rpt_data`` change only in the half-period that follows a rising ``rpt_clk`` edge, and ``rpt_data``
is 0 whenever ``rpt_valid`` is 0. ``rpt_clk`` is low between frames, and each frame starts with
``rpt_clk`` in the same phase whatever the parity of ``E_buf``.

SPI port
========

The port is an SPI slave in mode 0. ``spi_mosi`` is sampled on the rising ``spi_sck`` edge,
``spi_miso`` changes after the falling edge, and bits go most significant first. A frame holds one
transaction while ``spi_csn`` is low. Rising edges are numbered from 1 in each frame.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Rising edges
     - Write frame
     - Read frame
   * - 1 to 8
     - command ``{1, addr[6:0]}``
     - command ``{0, addr[6:0]}``
   * - 9 to 16
     - data bits 15 to 8
     - dummy bits, ignored
   * - 17 to 24
     - data bits 7 to 0
     - ``spi_miso`` carries bits 15 to 8
   * - 25 to 32
     - ignored
     - ``spi_miso`` carries bits 7 to 0
   * - after 32
     - ignored
     - ignored, ``spi_miso`` 0

For a read, bit 15 is driven after falling edge 16 and sampled by the master at rising edge 17, and
bit 0 is sampled at rising edge 32. ``spi_miso`` is 0 at all other times, including while
``spi_csn`` is high. The value returned is the one the core held when it took the read request, at
a ``core_clk`` edge 10 to 60 ns after rising edge 8. A write is requested after rising edge 24 and
performed at a ``core_clk`` edge 10 to 60 ns later. A read in a later frame therefore returns the
written value.

The master must keep these rules:

* ``spi_csn`` falls at least 20 ns before rising edge 1 and rises at least 20 ns after the last
  rising edge of the frame, with ``spi_sck`` low.
* ``spi_csn`` stays high for at least 100 ns between frames.
* The first frame after a pin reset starts (``spi_csn`` falls) at least 200 ns after ``rst_n`` rises.

Registers
=========

Registers are 16 bits wide. Unused bits read 0, writes to read-only registers and to unknown
addresses are ignored, and unknown addresses read 0. Registers return to their reset values on a pin
reset only, except ``BLOCKS`` as noted below.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 26 12 34

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read only
     - 0xC0DE
     - design identifier and metal revision
   * - 0x01
     - ``CTRL``
     - read and write
     - 0x0000
     - resets and BIST start
   * - 0x02
     - ``STATUS``
     - read only, bits 3 to 5 write 1 to clear
     - 0x0000
     - BIST state and sticky flags
   * - 0x03
     - ``THRESH``
     - read and write
     - 0x0010
     - detection threshold
   * - 0x04
     - ``PROC_CYCLES``
     - read only
     - 0x0000
     - processing cycles of the last processed block
   * - 0x05
     - ``DROPPED``
     - read only, any write clears
     - 0x0000
     - discarded sample words, saturating at 0xFFFF
   * - 0x06
     - ``BLOCKS``
     - read only
     - 0x0000
     - bits 11:0, reported blocks
   * - 0x07
     - ``BIST_FAIL``
     - read only
     - 0x0000
     - one fail flag per macro
   * - 0x08
     - ``DETECT``
     - read only
     - 0x0000
     - bit ``c``, detect flag of channel ``c`` in the last reported block
   * - 0x09
     - ``SCRATCH``
     - read and write
     - 0x0000
     - no function

.. list-table:: ``ID`` (0x00)
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bit
     - Field
     - Value
     - Content
   * - 15:4
     - ``DESIGN``
     - 0xC0D
     - design identifier
   * - 3:0
     - ``REVISION``
     - 0xE
     - metal revision field, 0xE in release 1.2's base layers

Each bit of ``REVISION`` is driven by a tie cell of its own, with a spare tie cell of the other
value beside it, so a change in the metal layers alone can give the field a new value. Software must
identify the design by ``DESIGN`` alone and read ``REVISION`` only to tell metal revisions apart.

.. list-table:: ``CTRL`` (0x01)
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - ``CAP_RST``
     - 0
     - 1 holds the capture reset
   * - 1
     - ``DP_RST``
     - 0
     - 1 holds the datapath reset
   * - 2
     - ``BIST_START``
     - 0
     - writing 1 requests a BIST run, reads 0

.. list-table:: ``STATUS`` (0x02)
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - ``BIST_BUSY``
     - 0
     - 1 from an accepted start to the end of the run, four cycles after the last ``BIST_EN`` edge
   * - 1
     - ``BIST_DONE``
     - 0
     - set when a run ends, cleared when the next run starts
   * - 2
     - ``BIST_PASS``
     - 0
     - 1 when the last run ended with no fail flag, cleared when the next run starts
   * - 3
     - ``BIST_REFUSED``
     - 0
     - sticky, set by a refused start
   * - 4
     - ``FRAME_ERR``
     - 0
     - sticky, set by a missing or misplaced ``smp_frame``
   * - 5
     - ``SAT``
     - 0
     - sticky, set when any sum saturates

.. list-table:: ``BIST_FAIL`` (0x07)
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Macro
   * - 3:0
     - ``u_sb0`` to ``u_sb3``
   * - 4
     - ``u_fft_delay``
   * - 7:5
     - ``u_acc_g0`` of slices 0 to 2
   * - 8
     - reads 0 (no slice 3)
   * - 11:9
     - ``u_acc_g1`` of slices 0 to 2
   * - 12
     - reads 0 (no slice 3)

``BIST_FAIL`` is cleared when a run starts and holds the flags of the last run. ``THRESH`` uses bits
7:0. ``PROC_CYCLES`` is loaded when channel 15's decision of a block is registered.

``BLOCKS`` and ``DETECT`` are updated when word 32 of a frame is launched, so ``BLOCKS`` equals the
header count of the next frame. The datapath reset clears ``BLOCKS``, and so does a BIST run,
because BIST holds the datapath reset. ``DETECT`` keeps its value through both and is cleared by a
pin reset only.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Transfers during a reset
   :header-rows: 1
   :widths: 18 28 28 26

   * - Reset
     - Sample port
     - SPI port
     - Report port
   * - ``rst_n`` low
     - words ignored, not counted
     - frame ignored, ``spi_miso`` 0
     - no frame, outputs low
   * - ``CAP_RST``
     - words ignored, not counted
     - normal
     - normal, a block already complete is reported
   * - ``DP_RST``
     - words buffered normally, completed symbols not processed
     - normal
     - no frame, a frame in flight is aborted, outputs low
   * - BIST running
     - words ignored, not counted
     - normal, ``CTRL`` writes stored
     - no frame, outputs low
   * - ``spi_csn`` high
     - normal
     - no transfer, a request already made is kept
     - normal

After ``rst_n`` rises, the SPI side stays clear until the core has seen ``spi_csn`` high. The
``smp_clk`` side of the capture leaves reset through its two-flop synchronizer at the second rising
``smp_clk`` edge after ``rst_n`` rises. The first transfer taken is the one whose I and
``smp_frame`` are registered at that edge, and it is taken whole with its Q from the following
falling edge. Transfers on earlier rising edges are ignored and not counted. The port then waits for
``smp_frame`` high as after any reset, so a testbench that starts its stream (channel 0,
``smp_frame`` high) on that transfer sees no word dropped.

The rule holds when ``rst_n`` rises at least 20 ns before or after any rising ``smp_clk`` edge. This
margin covers the 10 ns bound on the ``rst_n`` paths, the ``smp_clk`` insertion delay and the
recovery and removal times of the synchronizer. Within the margin the synchronizer may or may not
count that edge, so the first transfer taken can move by one ``smp_clk`` period.

After ``CAP_RST`` is released the sample port waits for a word with ``smp_frame`` high. After
``DP_RST`` is released, the first symbol buffered after the edge that performs the release is
symbol 0 of a new block, and a symbol buffered at or before that edge is not processed.

Outcomes of concurrent requests
===============================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``THRESH`` written while a block is processed
     - ``THRESH`` is sampled when the symbol-3 burst starts (``E_buf``, at most 3 cycles later). A
       write performed before ``E_buf`` applies to that block, one performed after ``E_buf + 3``
       applies from the next block.
   * - ``BIST_START`` while data flows
     - A start is accepted only if the same write leaves ``CAP_RST`` and ``DP_RST`` both 1 (write
       0x0007). Otherwise it is refused. ``BIST_REFUSED`` is set, the write's ``CAP_RST`` and
       ``DP_RST`` bits take effect as usual, and capture, processing and reports go on undisturbed.
   * - ``BIST_START`` while BIST is busy
     - Ignored. ``BIST_REFUSED`` is not set.
   * - ``CTRL`` reset bits written during BIST
     - Stored and read back as written. They take effect when ``BIST_BUSY`` falls, until which the
       hardware holds both resets.
   * - Write 1 to a sticky ``STATUS`` bit in the cycle the hardware sets it
     - The bit stays set.
   * - Write to ``DROPPED`` in the cycle a word is discarded
     - The count becomes 0 and that word is not counted.
   * - Read of a register that the hardware updates
     - The value held at the core edge where the read request is taken.
   * - ``CAP_RST`` asserted during a symbol
     - The symbol is abandoned and the symbol index is cleared. The unfinished block is cancelled.
       A block whose last sample was buffered before the reset is processed and reported. A word
       buffered no later than one cycle after the edge that performs the write is kept, and later
       words are ignored.
   * - ``CAP_RST`` released, toggle at either value
     - No stale word is taken. Words whose ``E0`` falls after the release edge follow the capture
       rules. Words with ``smp_frame`` low are discarded and counted until one with
       ``smp_frame`` high. A word whose ``E0`` falls in the two cycles before the release edge may
       be ignored or taken.
   * - ``DP_RST`` asserted
     - The burst in flight is dropped, the symbol index and the block count are cleared, and any
       block not yet fully reported is cancelled. A frame in flight is aborted within one cycle with
       ``rpt_clk``, ``rpt_valid`` and ``rpt_data`` low, and it updates neither ``BLOCKS`` nor
       ``DETECT``. No decision is made until the symbol-3 burst of a new block, so ``PROC_CYCLES``
       and ``STATUS.SAT`` keep their values. This also holds when ``DP_RST`` is set and released
       before the first block after power-up.
   * - ``DP_RST`` asserted in the symbol-3 burst
     - No frame is sent for the block. The decisions already made for some of its channels are
       discarded, and the bins of the channel in the detector do not resume. ``BLOCKS`` reads 0 and
       ``DETECT`` keeps its value. After the release the next completed symbol is symbol 0 of a new
       block, which is reported in full with block count 0.
   * - ``BIST_START`` accepted in the symbol-3 burst (write 0x0007)
     - As ``DP_RST`` in the symbol-3 burst, because BIST holds the datapath reset. Capture is held
       until ``BIST_BUSY`` falls and then waits for ``smp_frame`` high. The next full block is
       reported with block count 0.
   * - Missing or misplaced ``smp_frame``, or ``CAP_RST``, while a burst runs
     - The burst goes on, because it reads the bank that capture has finished, and the block of a
       symbol-3 burst is reported in full. The frame rules and the capture reset act on the symbol
       being captured only.
   * - Missing ``smp_frame`` (channel 0 expected, ``smp_frame`` low)
     - The word is discarded and counted in ``DROPPED``, ``FRAME_ERR`` is set, the symbol is
       abandoned, the symbol index is cleared and the port waits for ``smp_frame`` high.
   * - Misplaced ``smp_frame`` (channel 1 to 15 expected, ``smp_frame`` high)
     - ``FRAME_ERR`` is set, the symbol is abandoned and the symbol index is cleared. The word
       becomes channel 0 of sample 0 of a new symbol and is not counted.
   * - SPI frame ended before rising edge 24 of a write
     - Nothing is written.
   * - SPI frame ended early in a read
     - No effect, because no register has a side effect on read.
   * - ``spi_csn`` raised right after rising edge 24 of a write
     - The write is performed, because chip select clears only the bit counter and frame state and
       not the request.
   * - ``rst_n`` rises while ``spi_csn`` is low
     - The rest of that frame is ignored and ``spi_miso`` stays 0, because the SPI side is held
       clear until the core has seen ``spi_csn`` high. The next frame is served.
   * - Report frame ended early
     - Only a pin reset or ``DP_RST`` ends a frame early. The outputs go low and the block is not
       counted.

Test mode
=========

``test_mode`` at 1 selects the scan configuration. With ``scan_en`` at 1 the registers shift along
their chains (shift mode). With ``scan_en`` at 0 they load their functional next state, as in a
scan capture cycle, and the chip differs from functional mode as follows:

* ``core_clk`` clocks every register. It replaces ``smp_clk`` and ``spi_sck`` at their clock muxes,
  and the ``rpt_clk`` register takes the rising ``core_clk`` edge instead of the falling one.
* ``rst_n`` reaches every register without a synchronizer, and the clock gates are open.

Capture cycles are constrained at the 25 MHz scan clock, as shift mode is, and the times below are
in core cycles. ``test_mode`` may change while ``rst_n`` is low. It may also rise while
``core_clk``, ``smp_clk`` and ``spi_sck`` are held low and ``spi_csn`` is high, and the chip then
goes on from the state it has reached.

.. list-table:: Ports with ``test_mode`` at 1 and ``scan_en`` at 0
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Behaviour
   * - ``smp_data``, ``smp_frame``
     - The words taken, their data and their framing are not specified. The take follows the
       capture toggle through the two stages of the synchronizer, while the held word is reloaded
       at every falling ``core_clk`` edge. ``E0`` and the buffering edge have no meaning for a word
       in test mode.
   * - ``smp_clk``, ``spi_sck``, ``spi_csn``
     - Not used.
   * - ``spi_mosi``, ``spi_miso``
     - The SPI port runs one frame from the first rising ``core_clk`` edge after ``rst_n`` or
       ``test_mode`` rises, with each rising ``core_clk`` edge in place of a rising ``spi_sck`` edge
       and each falling edge in place of a falling one (section SPI port). It is idle after rising
       edge 32. With ``spi_mosi`` low the frame reads ``ID``, and ``spi_miso`` carries its value (0xC0DE in the base layers) for
       rising edges 17 to 32 and 0 at all other times.
   * - ``rpt_clk``, ``rpt_valid``, ``rpt_data``
     - The frame keeps its timing from ``T0`` (section Report port), and ``rpt_valid`` and
       ``rpt_data`` change at the same rising edges. ``rpt_clk`` moves half a cycle later. It rises
       at -2, at 0 and at 2w + 2 for w = 0 to 34, falls one cycle after each rise and stays low
       from 71.

In test mode every rising ``rpt_clk`` edge from 0 to 66 therefore comes with the launch of a word or
with the fall of ``rpt_valid``, and word ``w`` is stable at the falling edge at 2w + 1. A block
whose symbol-3 burst started before ``test_mode`` rose is reported with the same words as in
functional mode.
