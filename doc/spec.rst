=========================
Hanoi-CPD specification
=========================

Design
======

Hanoi-CPD detects chirp preambles on sixteen 125 kHz channels at once. It is a packaged IHP SG13G2
part with a 100 MHz core clock, built as one flat level named ``hanoi`` that holds the pad ring, 11
SRAM macros and about 63,000 standard-cell instances. Samples enter on the west pads and are
dechirped against a generated reference chirp. Each symbol is transformed by a 128-point FFT, and
the bins of four symbols are summed coherently under six residual-frequency hypotheses. For
every block of four symbols a report with each channel's strongest bin and hypothesis leaves on the
east pads, exactly 2,400 core cycles after the last sample of the block is buffered. An SPI port on
the north side carries configuration and status and starts the memory BIST.

The top module ``hanoi`` holds only pad cells, behind the wrappers ``hanoi_pad_in`` and
``hanoi_pad_out``, and the instance ``u_core`` of ``hanoi_core``, which holds all the units.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 24 18 42

   * - Unit
     - Module
     - Clock
     - Function
   * - Capture
     - ``hanoi_capture``
     - ``smp_clk``, ``core_clk``
     - DDR registers at the west pads, crossing, channel and sample counters
   * - Chirp
     - ``hanoi_chirp``, ``hanoi_dechirp``
     - ``core_clk``
     - reference phase, quarter-wave table, complex multiply
   * - Symbol buffer
     - ``hanoi_symbuf``
     - ``core_clk``
     - two banks of two 1024x32 macros
   * - FFT
     - ``hanoi_fft``
     - ``core_clk``, gated
     - 128-point radix-2^2 single-path delay feedback
   * - Accumulator
     - ``hanoi_accum`` (``u_slice0`` to ``u_slice2``), ``hanoi_rotator``
     - ``core_clk``, gated
     - rotators, read-modify-write of the sums, squared magnitudes
   * - Detector
     - ``hanoi_detect``
     - ``core_clk``, gated
     - channel peak, noise sum, threshold compare
   * - Report
     - ``hanoi_report``
     - ``core_clk``
     - report timer, output registers, ``rpt_clk`` divider
   * - SPI and registers
     - ``hanoi_spi``, ``hanoi_regs``
     - ``spi_sck``, ``core_clk``
     - mode 0 slave, register file
   * - BIST
     - ``hanoi_bist``
     - ``core_clk``
     - March C- through the macro BIST ports

.. list-table:: Parameters
   :header-rows: 1
   :widths: 30 20 50

   * - Name
     - Value
     - Note
   * - Channels
     - 16
     - one complex sample each per 8 us
   * - Points per symbol
     - 128
     - symbol time 1.024 ms
   * - Symbols per block
     - 4
     - a block is 409,600 core cycles
   * - ``NUM_HYP``
     - 6
     - hypotheses per bin, set in ``hanoi_pkg``
   * - Accumulator macros per group
     - 3
     - one 32-bit sum per hypothesis, two hypotheses per macro
   * - Burst
     - 2,048 cycles
     - one bin per cycle, 16 channels of 128 bins

The bus carries one complex word per ``smp_clk`` period, I on the rising edge and Q on the falling
edge. A word therefore arrives every 50 core cycles, and sample index ``n`` of all 16 channels takes
800 cycles.

``NUM_HYP`` was chosen after the first synthesis of the full RTL as the value in 6 to 8 whose
synthesized cell count, buffers and ties aside, is nearest 33,000. Every value came out far above
that figure, and 6 is the nearest.

.. list-table:: Synthesized cells, buffers and ties aside
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_HYP``
     - Cells
     - Macros
   * - 8
     - 74,157
     - 13
   * - 7
     - 70,170
     - 13
   * - 6
     - 62,941
     - 11

The planned estimate of 33,000 cells was low by about half. Most of the cells are in the datapath
arithmetic. Each accumulator slice with its two rotators, sums and squared magnitudes takes about
8,000 cells, the FFT multipliers about 9,400 and the dechirp about 4,700. The runs are recorded in
r01: cell count against NUM_HYP.

Data path
=========

This section defines the arithmetic to the bit. The reference model (``model/hanoi_model.py``)
follows it, and the RTL must match the model on all report words. ``>>>`` is an arithmetic right
shift and rounds toward minus infinity, and ``round_half_away`` rounds a real number to the
nearest integer with halves away from zero.

Dechirp
-------

The reference phase of sample ``n`` (0 to 127) is ``p(n) = (n*n + 128*(n mod 2)) mod 256`` in units
of 2*pi/256. A quarter-wave table ``T[k] = round_half_away(4096*sin(2*pi*k/256))`` for ``k`` = 0 to
64 gives the cosine ``c`` and sine ``s`` of ``p`` with ``q = p[7:6]`` and ``k = p[5:0]``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``q``
     - ``s``
     - ``c``
   * - 0
     - ``T[k]``
     - ``T[64-k]``
   * - 1
     - ``T[64-k]``
     - ``-T[k]``
   * - 2
     - ``-T[k]``
     - ``-T[64-k]``
   * - 3
     - ``-T[64-k]``
     - ``T[k]``

The sample ``x = xr + j*xi`` is multiplied by the conjugate of ``c + j*s``::

    dr = (xr*c + xi*s + 256) >>> 9
    di = (xi*c - xr*s + 256) >>> 9

The results stay within -23,164 to 23,164 for any 12-bit input and need no saturation. A
preamble symbol whose phase follows ``+p(n)`` plus a tone at bin ``k`` becomes a tone at bin ``k``.

The symbol buffer word is ``{dr[15:0], di[15:0]}``. It is written at address ``{channel[2:0], n}`` of
macro ``channel[3]`` of the write bank (bank 0 is ``u_sb0`` for channels 0 to 7 and ``u_sb1`` for 8
to 15, bank 1 is ``u_sb2`` and ``u_sb3``).

FFT
---

The FFT reads the read bank one sample per cycle, channel 0 samples 0 to 127 first, then channel 1
and so on. It is a radix-2^2 single-path delay feedback pipeline with decimation in frequency,
natural order in and bit-reversed order out. Data are 16+16 bits signed. ``FFT(u, M)`` on ``M``
points is defined recursively for ``M`` = 128, 32 and 8, with a final 2-point stage:

1. Stage A (span ``M/2``). For ``i < M/2`` with ``a = u[i]`` and ``b = u[i+M/2]``, set
   ``v[i] = (a + b + 1) >>> 1`` and ``v[i+M/2] = (a - b + 1) >>> 1`` on each of re and im.
2. Trivial twiddle. For ``i`` from ``3M/4`` to ``M-1``, ``v[i]`` is multiplied by ``-j``, which
   turns ``(re, im)`` into ``(im, -re)``.
3. Stage B (span ``M/4``). On each half ``h`` in {0, ``M/2``}, for ``i < M/4`` with ``a = v[h+i]``
   and ``b = v[h+i+M/4]``, set ``w[h+i] = (a + b + 1) >>> 1`` and ``w[h+i+M/4] = (a - b + 1) >>> 1``.
4. Twiddle. Position ``i`` lies in block ``q = i div (M/4)`` with ``n3 = i mod (M/4)``. It is
   multiplied by ``W_M^e`` with ``e = n3 * br2(q)`` and ``br2 = [0, 2, 1, 3]``. Positions with
   ``e = 0`` are passed unchanged.
5. Each block of ``M/4`` positions is transformed by ``FFT(block, M/4)``. For ``M`` = 8 the blocks
   have two points and get the final stage ``y0 = (a + b + 1) >>> 1``, ``y1 = (a - b + 1) >>> 1``.

The output sequence is the concatenation of the four blocks' outputs in block order. Output position
``p`` (0 to 127) holds bin ``k = bitrev7(p)``. Because each of the seven stages halves, a tone of
amplitude ``A`` at the FFT input appears with amplitude ``A`` in its bin.

Twiddles are 16 bits signed with 14 fractional bits::

    wr = round_half_away( 16384*cos(2*pi*e/M))
    wi = round_half_away(-16384*sin(2*pi*e/M))
    yr = sat((xr*wr - xi*wi + 8192) >>> 14)
    yi = sat((xr*wi + xi*wr + 8192) >>> 14)

``sat`` clamps to -32,767 to 32,767. The butterflies need no saturation, because their outputs stay
within that range whenever their inputs do.

The first stage keeps its 64-word feedback delay in the two-port macro ``u_fft_delay`` (64 of its 256
words are used). The shorter delay lines are registers.

Rotators and sums
-----------------

Each FFT output component is scaled by ``b = (x + 2) >>> 2`` before the rotators. The result lies
within -8,192 to 8,192 and is carried in 16 bits.

Hypothesis ``h`` compensates a residual phase advance of ``step[h]`` times 45 degrees per symbol.
Symbol ``s`` (0 to 3) of a block is rotated under hypothesis ``h`` by ``r = (step[h] * s) mod 8``
units of -45 degrees, that is ``rot = b * exp(-j*pi*r/4)``.

.. list-table:: Hypothesis steps, in units of 45 degrees per symbol
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - ``h``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``step[h]``
     - 0
     - 1
     - -1
     - 2
     - -2
     - 4

The steps are symmetric about zero, and step 4 (180 degrees per symbol) is its own negative. The
3-bit hypothesis field of a decision word carries ``h``, so it reads 0 to 5, and 6 and 7 never
occur.

For odd ``r`` the rotator first forms ``u = br + bi`` and ``v = bi - br`` and takes
``((u*23170 + 16384) >>> 15, (v*23170 + 16384) >>> 15)``, which is ``b * exp(-j*pi/4)``. It then
applies the exact rotation by ``r - 1``. The exact rotations map ``(a, b)`` to ``(a, b)`` for
``r = 0``, ``(b, -a)`` for ``r = 2``, ``(-a, -b)`` for ``r = 4`` and ``(-b, a)`` for ``r = 6``.

Each hypothesis of each bin holds a sum of 16+16 bits signed, saturated to -32,767 to 32,767 on each
component. Symbol 0 writes the rotated value without reading. Symbols 1 and 2 read, add and write.
Symbol 3 reads, adds and passes the sums to the magnitude stage without writing. A saturation in any
sum of a channel during a block sets that channel's ``sat`` bit in its report word and the sticky
``STATUS.SAT``.

With 12-bit inputs the saturation cannot occur. The dechirped sample is at most 23,172 in magnitude,
the FFT adds at most 11 of rounding, the scaling and the rotator keep the magnitude below 5,800, and
four symbols sum to less than 23,200. Saturation is kept as a guard, and all reports of a
pin-level test have ``sat`` = 0.

Magnitudes and detector
-----------------------

In symbol 3, each hypothesis gives ``M = re*re + im*im`` (31 bits unsigned). Slice ``j`` (0 to 2)
holds hypotheses ``2j`` and ``2j+1``. For each bin it sends the detector
``peak_j = max(M_2j, M_2j+1)``, with ties going to the lower hypothesis, the index of that
hypothesis, and ``sum_j = M_2j + M_2j+1`` (32 bits).

For each bin the detector takes the largest ``peak_j`` over the three slices (ties go to the lower
hypothesis) and adds the three ``sum_j`` to the channel's noise sum (41 bits). Over the 128 bins of
a channel the strongest bin is the one with the largest bin peak, and ties go to the earliest output
position. After the channel's last bin the detector decides, with 768 = 128 * ``NUM_HYP``::

    detect = (peak * 768) > (THRESH * noise_sum)

Both products are formed exactly (at most 41 and 49 bits, unsigned). The channel is therefore
detected when its peak exceeds ``THRESH`` times the mean of all 768 squared magnitudes of the
channel. ``THRESH`` is the register value sampled when the symbol-3 burst starts.

The decision of a channel is ``{detect, channel[3:0], hyp[2:0], bin[6:0], sat, peak[30:0]}``, where
``bin = bitrev7(p)`` of the strongest output position.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Stage
     - Format
     - Rounding and range
   * - Input I, Q
     - 12 bits signed
     - -2,048 to 2,047
   * - Reference ``c``, ``s``
     - 13 bits signed, 12 fractional
     - table rounded half away from zero, at most 4,096
   * - Dechirp ``dr``, ``di``
     - 16 bits signed
     - add 256, shift right 9 (round half up), at most 23,164
   * - FFT butterflies (7 stages)
     - 16 bits signed
     - add 1, shift right 1 (halving, round half up)
   * - Twiddle ``wr``, ``wi``
     - 16 bits signed, 14 fractional
     - rounded half away from zero
   * - Twiddle product
     - 16 bits signed
     - add 8,192, shift right 14, clamp to 32,767
   * - Scaling
     - 16 bits signed
     - add 2, shift right 2, range -8,192 to 8,192
   * - Rotator, odd ``r``
     - 16 bits signed
     - multiply by 23,170, add 16,384, shift right 15
   * - Sum per hypothesis
     - 16 bits signed
     - saturated to 32,767
   * - Squared magnitude ``M``
     - 31 bits unsigned
     - exact
   * - Slice sum ``sum_j``
     - 32 bits unsigned
     - exact
   * - Noise sum
     - 41 bits unsigned
     - exact
   * - Threshold compare
     - 41 and 49 bits unsigned
     - exact
   * - Reported peak
     - 16 bits
     - ``peak[30:15]``, truncated

Report frame
------------

A report frame has 33 words of 16 bits. Word 0 is the header. For channel ``c`` = 0 to 15, word
``2c + 1`` is the decision word and word ``2c + 2`` is the peak word.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Word
     - Bits
     - Content
   * - Header
     - 15:12
     - ``4'b1010``
   * -
     - 11:0
     - block count, 0 for the first frame after a pin reset, a datapath reset or a BIST run,
       wrapping at 4,096
   * - Decision
     - 15
     - ``detect``
   * -
     - 14:11
     - channel
   * -
     - 10:8
     - hypothesis index
   * -
     - 7:1
     - bin
   * -
     - 0
     - ``sat``
   * - Peak
     - 15:0
     - ``peak[30:15]``

The block count (``BLOCKS``) and the detect flags (``DETECT``) are updated when word 32 of a frame
is launched, so a frame aborted by a reset changes neither. The datapath reset clears the block
count, and so does a BIST run, because BIST holds the datapath reset. The pin-level timing of the
frame is given in Hanoi-CPD interface, section Report port.

Sample capture
==============

At each rising ``smp_clk`` edge the capture registers take ``I = smp_data`` and ``F = smp_frame``.
At the following falling edge they load the held word ``{F, I, Q = smp_data}`` and flip a toggle.
The word stays constant for one ``smp_clk`` period. On the core side the toggle passes through
``hanoi_sync``, and a word is taken when the synchronized toggle differs from the last value seen.
When a pin reset or a capture reset is released, the last seen value is loaded from the synchronized
toggle. No stale word is then taken, whatever the toggle's value.

Let ``E0`` be the ``core_clk`` rising edge at which the synchronizer's first stage captures the new
toggle value. The word is buffered, that is written into the symbol buffer macro, at edge ``E0 + 7``
(``L_CAP`` = 7). Buffering and buffered always refer to this edge. The falling ``smp_clk`` edge
precedes ``E0`` by up to one core cycle. A word is therefore buffered 7 to 8 core cycles after the
falling edge that completes it and 32 to 33 cycles after the rising edge that carried its I. In RTL
simulation the pads have no delay and the testbench keeps the two clocks from sharing an edge. There
``E0`` is the first rising ``core_clk`` edge after the falling ``smp_clk`` edge, and the word is
buffered at the eighth.

The channel and sample counters follow these rules:

1. After a pin reset, the release of a capture reset or a loss of sync, capture waits. Words are
   discarded and counted as dropped until a word with ``F`` = 1 arrives.
2. A word with ``F`` = 1 in the waiting state is channel 0 of sample 0 of a new symbol.
3. Each following word is the next channel. After channel 15 the next word must have ``F`` = 1 and
   is channel 0 of sample ``n + 1``. After sample 127 the next word is sample 0 of the next symbol.
4. Missing frame. A word with ``F`` = 0 where channel 0 is expected is discarded and counted as
   dropped, ``FRAME_ERR`` is set and capture waits (rule 1). The symbol being captured is abandoned
   and the symbol index is cleared.
5. Misplaced frame. A word with ``F`` = 1 where channel 1 to 15 is expected sets ``FRAME_ERR``,
   abandons the symbol being captured and clears the symbol index. The word is taken as channel 0
   of sample 0 of a new symbol (rule 2) and is not counted as dropped.
6. Buffering of channel 15 of sample 127 completes the symbol. The banks swap and a burst starts.

Words that arrive while a pin reset, a capture reset or BIST holds capture are ignored and are not
counted as dropped. ``DROPPED`` counts discarded words and saturates at 0xFFFF. A discarded word
is counted in ``DROPPED`` at edge ``E0 + 4``, and ``FRAME_ERR`` is set for a missing or misplaced
frame (rules 4 and 5) at the same edge. The words of an abandoned symbol that were already buffered
are not counted.

Symbols and blocks
==================

The symbol index ``s`` (0 to 3) numbers the completed symbols of a block. It advances when a
symbol's burst starts and returns to 0 after symbol 3. A pin reset, a capture reset, a datapath
reset and rules 4 and 5 of the capture clear it. The next completed symbol is then symbol 0, and the
unfinished block is cancelled. A burst already running keeps the index it started with. A block
whose last sample was buffered before a capture reset or a frame error is processed and reported
normally, because processing and the report depend on the datapath reset only.

While the datapath reset is held, capture continues and symbols are still buffered, but no burst is
started and the symbol index stays 0.

Processing and report timing
============================

All times below count core cycles from ``E_buf``, the buffering edge of channel 15 of sample 127 of
symbol 3 of a block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - 0
     - banks swap, the symbol-3 burst and the report timer start, ``THRESH`` is sampled (at most 3
       cycles later)
   * - 3
     - first symbol buffer read data registered
   * - at most 150
     - first FFT bin (127 delay cycles and at most 20 pipeline stages)
   * - at most 2,197
     - last FFT bin
   * - at most 2,250
     - channel 15's decision registered (2,210, the same for every block), ``PROC_CYCLES`` loaded
   * - 2,397.5
     - first rising edge of ``rpt_clk``
   * - 2,400
     - report word 0 launched
   * - 2,400 + 2w
     - report word ``w`` launched (w = 0 to 32)
   * - 2,470.5
     - last falling edge of ``rpt_clk``

The processing time is measured from ``E_buf`` to the edge at which channel 15's decision is
registered and must not exceed 2,250 cycles. ``PROC_CYCLES`` holds it for the last processed block.
The report timer launches word 0 at ``E_buf + 2,400`` whatever the processing took. A report
therefore leaves 2,407 to 2,408 cycles after the falling ``smp_clk`` edge of the block's last word.
The next block's ``E_buf`` follows 409,600 cycles later, and frames cannot overlap.

The bursts of symbols 0 to 2 follow the same schedule up to the last bin and end with the last write
to the accumulator. A burst takes the symbol buffer bank that capture has just filled, while the
next symbol's samples are written into the other bank.

A burst is never paused. The symbol buffer is read on 2,048 consecutive cycles, and the bins of each
channel reach the detector on 128 consecutive cycles in output position order, so the noise sum and
the strongest bin of a channel always cover all 128 bins. A capture reset and a missing or misplaced
``smp_frame`` act only on the symbol being captured and on the symbol index, and a refused BIST
start, a ``THRESH`` write and register reads do not reach the datapath, so the burst goes on through
each of them. At the specified sample rate the next symbol completes at least 102,400 cycles
(2,048 words) after the one that started the burst. Only the pin reset and the datapath reset,
which BIST holds while it runs, stop a burst, and they drop it whole. The detector makes no further
decision for the block and no frame is sent for it. The next completed symbol is then symbol 0 of a
new block, so the bins of a channel never resume after a stop.

A write to ``THRESH`` that takes effect before ``E_buf`` is used for the block, and one that takes
effect after ``E_buf + 3`` is used from the next block.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 28

   * - Instances
     - Macro
     - Count
     - Use
   * - ``u_sb0`` to ``u_sb3``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 4
     - symbol buffer banks
   * - ``u_fft_delay``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - 64-word FFT feedback delay
   * - ``u_slice<j>/u_acc_g0``, ``u_slice<j>/u_acc_g1``, ``j`` = 0 to 2
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 6
     - accumulator, two groups of three

The sums of output position ``p`` of channel ``c`` lie in group ``p[0]`` at address
``{c, p[6:1]}``. Hypothesis ``h`` is in the macro of slice ``h/2`` in that group, in bits 63:32 for
even ``h`` and 31:0 for odd ``h``, as ``{re[15:0], im[15:0]}``. Each group sees a bin every other
cycle and alternates a read and a write, which a single-port macro allows. A row is touched once per
symbol, and a read cannot meet a pending write to the same row.

.. list-table:: Macro accesses per cycle in a burst
   :header-rows: 1
   :widths: 28 36 36

   * - Symbol
     - Accumulator macros
     - Other macros
   * - 0
     - 3 writes
     - symbol buffer read, delay line write and read
   * - 1 and 2
     - 3 reads and 3 writes
     - as above
   * - 3
     - 3 reads
     - as above

Each macro sits behind its wrapper (``hanoi_sram_1024x32``, ``hanoi_sram_1024x64``,
``hanoi_sram_2p_256x32``), which ties ``A_DLY`` and ``B_DLY`` high, sets all byte masks, feeds
``BIST_CLK`` from the functional clock and registers ``DOUT`` at the macro pins.

BIST
====

BIST runs March C- over all words of all 11 macros with solid data: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0). Each macro is accessed on alternate cycles only. BIST runs in three
phases: first the four symbol buffer macros and the delay line (all 256 words), then the three
group 0 accumulator macros (``u_acc_g0`` of slices 0 to 2), then the three group 1 macros. The
``BIST_EN`` pins of a phase's macros rise at the start of the phase and fall at its end, and ``MEN``
and ``BIST_MEN`` of those macros are low in the cycle before and the cycle after each ``BIST_EN``
edge.

``BIST_BUSY`` rises at the core edge after the accepting ``CTRL`` write and stays 1 for 61,481
cycles (0.615 ms). The run is 8 settling cycles and three phases of 20,491 cycles, each of which
holds 20,480 cycles of March C- (ten accesses per word, 1,024 addresses, one access every other
cycle) and 11 cycles of set-up, guard and drain. The first ``BIST_EN`` edge comes 13 cycles after
``BIST_BUSY`` rises, by which time the datapath reset has stopped all functional accesses.

While BIST runs, the hardware holds the capture and datapath resets asserted whatever ``CTRL``
holds. At the end ``BIST_DONE`` is set, ``BIST_PASS`` shows that no fail bit is set, and
``BIST_FAIL`` holds one flag per macro. The accumulator and the symbol buffers are left holding BIST
patterns, and the datapath starts again at symbol 0 once the resets are released. The request and
refusal rules are given in Hanoi-CPD interface, section Outcomes of concurrent requests.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 22 18

   * - Clock
     - Source
     - Period
     - Edges used
     - Modes
   * - ``core_clk``
     - pad ``core_clk``
     - 10 ns, 40 ns in shift
     - rising, falling for the ``rpt_clk`` divider outside test mode
     - func, bist, shift
   * - ``smp_clk``
     - pad ``smp_clk``
     - 500 ns
     - both
     - func, bist
   * - ``spi_sck``
     - pad ``spi_sck``
     - 40 ns
     - rising (MOSI), falling (MISO)
     - func, bist
   * - ``rpt_clk``
     - generated on port ``rpt_clk`` by a falling-edge ``core_clk`` divider
     - 20 ns
     - rising at the receiver
     - func, bist

``smp_clk`` and ``spi_sck`` are asynchronous to ``core_clk``. The crossings are the sample word
(held data qualified by a synchronized toggle), the SPI request and response (the same scheme),
``spi_csn`` into the core, the reset releases, and ``test_mode``, which is static. Each crossing has
a ``set_max_delay`` with a written reason in the constraints.

The datapath units run on ``core_clk`` through clock gates (``hanoi_clock_gate``) that open for a
burst and close between bursts.

In ``shift`` mode ``test_mode`` is 1 and ``core_clk`` carries the 25 MHz scan clock to all
registers, including those normally clocked by ``smp_clk``, ``spi_sck`` and the ``rpt_clk`` divider,
through ``hanoi_clock_mux``. The divider register then takes the rising edge like every other
``core_clk`` register, and the registers that ``smp_clk`` and ``spi_sck`` clock on their falling
edges take the falling ``core_clk`` edge. All internal asynchronous resets then come from ``rst_n``
through ``hanoi_reset_mux``, which keeps shifting from resetting a chain, and clock gates open
through their test enable. Clocks and resets are the same with ``scan_en`` at 0, when the registers
load their functional next state, and Hanoi-CPD interface, section Test mode, gives the ports in that
case. There are four scan chains, balanced within 5%. A lockup latch is placed where a chain
passes between clock trees, and no chain ends on the first stage of a synchronizer. In ``bist`` mode
the macros' ``BIST_EN`` pins are 1 and the BIST ports are timed at 100 MHz.

Resets
======

Each reset acts on the logic listed. No port accepts a transfer while the logic behind it is in
reset. Sample words are then ignored without being counted, an SPI frame is ignored with
``spi_miso`` at 0, and the report outputs stay low. Hanoi-CPD interface, section Resets, lists the
cases port by port.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Source
     - Effect when asserted alone
   * - Pin reset
     - ``rst_n`` low, asserted asynchronously, released through ``hanoi_reset_sync`` in the
       ``core_clk`` and ``smp_clk`` domains and on falling ``core_clk`` edges for the ``rpt_clk``
       divider
     - All registers return to their reset values. The SPI side is held clear until the core has seen
       ``spi_csn`` high after the release. Report outputs are low. The first sample transfer taken
       after the release is given in Hanoi-CPD interface, section Resets.
   * - Capture reset
     - ``CTRL.CAP_RST``, synchronous in the core domain
     - The core side of the capture is held. The symbol being captured is abandoned, the symbol index
       is cleared and words are ignored without being counted. At release capture waits for a word
       with ``smp_frame`` high. The datapath, the report and the registers are not affected.
   * - Datapath reset
     - ``CTRL.DP_RST``, synchronous in the core domain
     - The FFT, the accumulator, the detector and the report stop and return to idle. The burst in
       flight is dropped, the symbol index and the block count are cleared, and a report frame in
       flight is aborted with ``rpt_clk``, ``rpt_valid`` and ``rpt_data`` low. ``DETECT`` keeps its
       value. Capture continues.
   * - SPI chip select
     - ``spi_csn`` high
     - The SPI bit counter, shift register and frame phase are cleared asynchronously. A request
       already made, its held data and the response synchronizer are kept.
   * - BIST
     - ``hanoi_bist`` while busy
     - Holds the capture and datapath resets. ``CTRL`` writes are stored and take effect when
       ``BIST_BUSY`` falls.

The SPI clear is ``!rst_n | spi_csn | !spi_enable``. ``spi_enable`` is a core-domain register,
cleared by the pin reset and set once the synchronized ``spi_csn`` has been seen high. The clear is
released by the falling edge of ``spi_csn``, which is timed as recovery against ``spi_sck``. No
reset is released by a synchronizer on ``spi_sck``, because that clock runs only inside a frame.

Floorplan
=========

The die is square. From the outside in, it has a 70 um seal-ring offset, 70 um bond pads, the pad
ring of 180 um deep cells, a 40 um gap for the core supply ring and the square core.

::

            north: VDD VSS VDD VSS | core_clk rst_n spi_sck spi_csn spi_mosi spi_miso | IOVDD IOVSS
    +----------+---------+-----------------------+----+-----------------------+
    | u_sb0 R0 |         | slice 0 u_acc_g0 R0   |    | slice 1 u_acc_g0 R0   |
    |  channel |         |   slice 0 logic       |    |   slice 1 logic       |
    | u_sb1 MX |         | slice 0 u_acc_g1 MX   |    | slice 1 u_acc_g1 MX   |
    +----------+         +-----------------------+    +-----------------------+
  W | capture  |   FFT   |                                                    | E
    | chirp    |  column |                                                    |
    +----------+------+  |                                detector   BIST     |
    | u_fft_delay MX  |  +-----------------------+        registers           |
    +----------+------+  | slice 2 u_acc_g0 R0   |                            |
    | u_sb2 R0 |         |   slice 2 logic       |                            |
    |  channel |         |                       |                report regs |
    | u_sb3 MX |         | slice 2 u_acc_g1 MX   |                            |
    +----------+---------+-----------------------+----------------------------+
            south: VDD VSS VDD VSS | test_mode scan_en scan_in[3:0] | scan_out[3:0] IOVDD IOVSS
       437 um    434 um          804 um           80 um         804 um

All macro pins lie on the bottom edge of the macro, and an MX macro faces north. Each macro faces
its pins toward the logic that uses them. Bank 0 (``u_sb0``, ``u_sb1``) sits at the north-west
corner and bank 1 (``u_sb2``, ``u_sb3``) at the south-west corner, each pair facing across a 100 um
channel. The delay line sits above the south pair and faces north into the FFT column.

Slice ``j`` holds the macro pair ``j`` of both groups facing across a 200 um channel, with its
rotators, adders, magnitudes and pin registers in that channel. Slices 0 and 1 fill the north half,
slice 0 in the west accumulator column and slice 1 in the east one. Slice 2 fills the south half of
the west accumulator column. An 80 um channel between the two accumulator columns carries
north-south wiring. The FFT bin and the symbol index are broadcast to the three slices through
registers at both ends, and the slices send only magnitudes, indices and sums to the detector.

The south-east quadrant holds no macro. It takes the detector, the BIST, the registers and the
report logic, and the report registers are placed by the east pads.

The south-east quadrant is the place of slice 3 in the eight-hypothesis floorplan, which the
six-hypothesis build leaves empty. The detector takes the sums and magnitudes of all three slices
and the report registers sit by the east pads, so the placer pulls the detector and report logic
into the band between the slice rows rather than into the free quadrant. In the placed design of
run r16 (`make density`, 100 um bins over the area that the macros leave free), the south-east
quadrant holds 336,485 um2 of cells in 1.44 mm2 (23.3%), against 32.0% in the south-west, and the
peak bin is 61.7% at (560, 1459) um in the west end of that band. The final database of the same
routing reaches 72.1% in its peak bin, at (1060, 959) um, once the clock tree and the repairs are
in. The whitespace is kept as it is while every margin holds. Where a margin has to be won
(current density, hold or routing), the detector, report and slice 2 logic are to be spread into
the quadrant with a placement region, judged at global route.

Sizes
-----

Each macro has a 10 um keep-out halo. Macros sit 10 um inside the core edges (their halo). The
figure's columns are therefore 416.64 + 20 um for the symbol buffers and 784.48 + 20 um for each
accumulator column.

.. list-table:: Area
   :header-rows: 1
   :widths: 46 14 20 20

   * - Item
     - Count
     - Size (um)
     - Area (mm2)
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 6
     - 784.48 x 336.46
     - 1.584
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 4
     - 416.64 x 336.46
     - 0.561
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - 702.83 x 136.97
     - 0.096
   * - Standard cells, routed (estimate)
     - 74,119
     -
     - 1.215
   * - Total
     -
     -
     - 3.456

The placed design of run r02 has 1.136 mm2 of standard cells. The clock tree, hold repair and
antenna diodes are allowed 7% more, which gives the estimate of 1.215 mm2 for the routed design. It
will be replaced at RTL freeze by the figure of the routed design. At 53% utilization the core area
is 3.456 / 0.53 = 6.521 mm2, a side of 2,554 um, which is rounded up to 2,560 um. The die side is
2,560 + 2 x (40 + 180 + 70 + 70) = 3,280 um. The outline is fixed at RTL freeze from the routed
area by the same calculation, and utilization is measured on the routed design without fill.

Across the core the columns need 436.64 um for the symbol buffers, 804.48 um for each accumulator
column and 80 um between those, which leaves 2,560 - 2,125.6 = 434.4 um for the FFT column. Down
the accumulator columns each slice pair needs 336.46 + 200 + 336.46 + 20 = 892.92 um. The west
accumulator column keeps a band of 2,560 - 2 x 892.92 = 774.2 um between slices 0 and 2, and the
south-east quadrant is 2,560 - 892.92 = 1,667.1 um high. Down the west column each bank needs
336.46 + 100 + 336.46 + 20 = 792.92 um and the delay line 156.97 um, which leaves 817.2 um for
capture and chirp. The delay line with its halo is 722.83 um wide and reaches 286.2 um into the FFT
column, which leaves 148.2 um of the column beside it.

.. list-table:: Fit for each ``NUM_HYP``
   :header-rows: 1
   :widths: 14 14 16 16 14 12 14

   * - ``NUM_HYP``
     - Accumulator macros
     - Macro area (mm2)
     - Cells, estimate (mm2)
     - Core side (um)
     - FFT column (um)
     - Die side (um)
   * - 6
     - 6
     - 2.241
     - 1.215
     - 2,560
     - 434
     - 3,280
   * - 7
     - 8
     - 2.769
     - 1.23
     - 2,750
     - 624
     - 3,470
   * - 8
     - 8
     - 2.769
     - 1.30
     - 2,780
     - 654
     - 3,500

For 7 and 8 hypotheses the cell area is the estimate above scaled by the synthesized cell counts.
Both need the fourth macro pair (slice 3) in the south-east quadrant and a larger core. The pair
itself would fit in the 2,560 um core, but cells and macros would then cover about 62% of it.

Pads
----

A side of a 3,280 um die has 3,280 - 2 x 140 - 2 x 180 = 2,640 um between the corner cells, room for
33 pads of 80 um. The design is core limited.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Side
     - Pads
     - Order and position
   * - North
     - 12
     - four core supply pads (VDD, VSS, VDD, VSS) over the symbol buffer column, then ``core_clk``,
       ``rst_n``, ``spi_sck``, ``spi_csn``, ``spi_mosi``, ``spi_miso`` centred on the FFT column,
       then IOVDD and IOVSS
   * - South
     - 16
     - four core supply pads over the symbol buffer column, then ``test_mode``, ``scan_en``,
       ``scan_in[3:0]`` centred on the FFT column, then ``scan_out[3:0]``, IOVDD and IOVSS under the
       south-east quadrant
   * - East
     - 22
     - ``rpt_clk``, ``rpt_valid`` and ``rpt_data[15:0]`` beside the south-east quadrant, with VDD,
       VSS, IOVDD and IOVSS among them
   * - West
     - 16
     - ``smp_clk``, ``smp_frame`` and ``smp_data[11:0]`` centred on the capture band, with IOVDD and
       IOVSS beside them, no core supply

Because the macros block Metal1 to Metal4, signal pads on the north and south sides sit over open
columns. Six pads of 80 um need 480 um against the 394 um of the FFT column, so the outer pads of
those groups stand beside the neighbouring macros. Pads beside the accumulator and symbol buffer
macros reach their logic on Metal5.

Power grid
==========

Standard-cell rails on Metal1 join TopMetal1 straps through via stacks. Metal5 straps cross the
macros' Metal4 supply pins and join TopMetal1. TopMetal2 straps run across TopMetal1, and a TopMetal1
and TopMetal2 ring in the 40 um gap joins the supply pads. No signal is routed above Metal5. Because
the west side has no core supply pad, the north and south supply pads are placed toward the west.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um keep 5 um between them
(the kit's recommended rule TM2.bR). The ring's sides are 10 um wide, so they lie 5.5 um apart and
5.5 um outside the core, where the last TopMetal2 strap can end 0.5 um inside the core's edge.

The TopMetal2 straps carry the current of the east supply pads and of the ring's west side across
the core, so each strap is drawn on over the ring's TopMetal1 side of its own net and joined to it
by a TopVia2 array. Where the other supply's pad connections cross the ring, the strap end keeps the
widest part of the strap that clears them by 2.5 um, and an end narrower than 2 um is left out.

The static IR drop must stay within 2% of 1.2 V (24 mV) on each rail at 1.25 times the peak-burst
power. Drop scales linearly with current on a resistive grid, which puts the limit at the simulated
peak at 24 / 1.25 = 19.2 mV, or 1.6%. Current density must stay under 70% of the technology LEF's DC
limits at 1.25 times the peak, which is 70 / 1.25 = 56% at the simulated peak, on each strap, via
and pad connection. ``hanoi`` is one flat level, and the whole IR budget belongs to it.

Peak power
----------

The requirements place the power peak in the burst of the last symbol of a block with all channels
at full-scale noise. Sign-off measures that window (``peak_start_ns`` to ``peak_end_ns``, ``E_buf``
to ``E_buf + 2,250``) with the activity of the sustained run rather than the symbol average. With
this schedule the bursts of symbols 1 and 2 switch six accumulator macros per cycle (three reads and
three writes) against three reads in symbol 3. Macro power comes from the kit's Liberty, whose clock
pins carry the energy of each access, with the workload's activity on ``MEN``, ``WEN`` and ``REN``
and no further add-on. The typical Liberty gives 91.8 pJ per read and 110.9 pJ per write of a
1024x64 macro, and 107.7 pJ per cycle for the symbol buffer read and the delay line write and read.
At 100 MHz this comes to about 72 mW of macro power in symbols 1 and 2 against 38 mW in symbol 3.
Both figures are estimates that rest on the typical corner only. The grid is therefore designed for
the heaviest burst.

The Liberty's clock-pin power is split by ``when`` conditions on ``MEN``, ``WEN`` and ``REN``, and
a power tool that weighs each condition with the enables taken as independent gives less than the
accesses made. In run r16 the sign-off check gave 20.18 mW of macro power in the symbol-3 burst and
the own check 50.87 mW in the symbol-2 burst. ``make sram-power`` counts the reads and writes at
every macro clock edge of the bench and multiplies them by the Liberty energy of one access (the
clock-pin tables are scalar), which gives 35.0 mW in the symbol-3 burst and 65.3 mW in the
symbol-2 burst. These counted figures are taken for the grid. Sign-off adds the largest difference
of each master to every instance of it (``[power]`` ``macro_mw``, 1.180 mW for a 1024x32 macro,
2.007 mW for a 1024x64 macro and 0.343 mW for the delay line, 17.1 mW in all), and the own grid
check raises each macro to its counted power in each window. The counted figures are estimates on
the typical Liberty as well. Sign-off keeps the requirements' window, and the project's own IR and
current-density run also covers the symbol-2 burst (``sym2_start_ns`` to ``sym2_end_ns``) and the
BIST phases at the same limits.

Decoupling
----------

Each burst starts the FFT, an accumulator group, the rotators and the detector within one cycle
from idle. Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) go in once, before the first
detailed route, where they leave the kit's rule M1.b clean. Every gap in the rows is first filled
with decap, and each region then keeps a stated share of those cells in stripes: of every 64 sites
of a row, the share at the start of the period holds decap and the rest stays free. The free gaps,
of 32 to 58 sites every 31 um in every row, are left to the repair stage's buffers and hold cells
and to plain fill. Decap kept one cell in two left gaps no wider than a cell, where the repair
stage of run r27 could not place five clock buffers that it had sized up.
The antenna rounds and the repair stage take out and put back plain fill alone.

.. list-table:: Decap by region (run r28, estimates)
   :header-rows: 1
   :widths: 34 10 14 10 16 16

   * - Region
     - Share kept
     - Free sites taken
     - Cells
     - Drawn oxide (pF)
     - Simulated (pF)
   * - accumulator strips, the channels between the two macros of each slice
     - 0.5
     - 48.7%
     - 9,990
     - 458
     - 339
   * - centre: FFT column, band between the slices, detector
     - 0.4
     - 38.8%
     - 43,343
     - 2,018
     - 1,492
   * - west column: symbol buffers, capture and chirp
     - 0.25
     - 24.9%
     - 4,649
     - 211
     - 156
   * - south-east quadrant
     - 0.1
     - 10.7%
     - 8,678
     - 407
     - 301
   * - total
     -
     -
     - 66,660
     - 3,094
     - 2,288

The capacitance of a cell is taken from the kit's device sizes. ``sg13g2_decap_8`` holds an NMOS
of 0.84 by 1 um and a PMOS of 2 by 1 um, each tied in inversion, and the oxide thickness of the
kit's models (2.24 nm for the NMOS, 1.97 nm for the PMOS) gives 15.4 and 17.5 fF/um2, so 48.0 fF
for the cell and 24.0 fF for ``sg13g2_decap_4``. An ngspice AC analysis of each cell at 1.2 V with
the typical models gives 35.5 and 17.9 fF, about 0.74 of the drawn figure, because it takes the
effective channel size and the inversion charge into account. ``scripts/decap_estimate.py`` gives
both from the decap report of the routing stage.

One cycle of the symbol-2 burst at its counted power (143.08 mW in run r25) draws
143.08 mW x 10 ns / 1.2 V = 1.19 nC. That charge alone would leave 385 mV of droop on the decap's
drawn capacitance and 521 mV on the simulated one, so the decap supplies the fast part of the step
within a cycle and the grid and pads the rest. The decap adds 51.0 uW of leakage at the typical
corner by the Liberty (791 pW a ``sg13g2_decap_8``), and the spare cells 0.15 uW. No dynamic IR
analysis was run, and every figure here is an estimate.

Metal-only changes
==================

The base layers hold spare cells and a metal revision field, so that a late fix can be made in the
metal and via layers alone, on the final database of a release, and judged by sign-off's
``frozen`` check with the base layers kept.

Spare cells
-----------

Spare groups stand on a regular grid over the core. The 2,560 um core is divided into nine columns
and nine rows, the fewest that keep the pitch under 300 um, which gives a pitch of 284.4 um. Every
point of the core then lies within 201 um of a grid point. A grid point on a macro or its halo moves
up to 40 um to free rows, and is dropped where none lie that close. A grid of 150 um, which would
keep every register within about 105 um, would need about 96 groups and 2% of the cell area, more
than the cell-area target leaves. On the placement of run r27, 59 groups stand and the farthest
register lies 216.7 um from its group.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 26 8 66

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``
     - 2
     - most used cell of the netlist
   * - ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 1 each
     - inversion and gating
   * - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
     - 1 each
     - adders and comparators
   * - ``sg13g2_mux2_1``
     - 1
     - select and hold
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - AND-OR and OR-AND logic
   * - ``sg13g2_buf_4``
     - 1
     - a long or loaded net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register of the scan family the design uses
   * - ``sg13g2_tielo``
     - 4
     - ties of the 30 inputs, at most 8 pins each

A group covers 210.4 um2. Every input is tied low, so the flip-flop is held in reset with its clock
low, and every output is left open. The gates and tie cells are ``dont_touch``. The flip-flop is
not, because a ``dont_touch`` flip-flop stops the tree builder. It is on no scan chain, and the
placement check leaves its clock pin out of the unclocked registers by name. Beside each tie cell
of the revision field stands a tie cell of the other value. Every spare instance is named
``spare_*``.

The groups are created after global placement, so that the logic legalizes around them. Each stage
after that checks that every spare cell is still there with its master before it writes its
database. The final stage lists each spare cell with its master, place and orientation in
``spare_cells.txt``, which the hand-off set carries.

A metal-only change adds no cell, so it cannot add a diode. A new wire from a spare cell is routed
with its long run on Metal4 or Metal5 and only short Metal2 and Metal3 pieces at the pins, so that
the gate joins its driver's diffusion on the layer that carries the charge of the long run. A net
that still breaks the antenna rule moves its run up one layer, and the router's antenna check and
the kit's antenna deck judge the result.

Revision field
--------------

``ID[3:0]`` is driven by four tie cells of its own, ``u_core.u_regs.u_revision.u_bit0`` (low) and
``u_bit1`` to ``u_bit3`` (high), instantiated in ``hanoi_revision``, which gives 0xE in the base
layers. Synthesis keeps them as instantiated. They are made ``dont_touch`` in the floorplan stage
before any tie repair, so that ``repair_tie_fanout`` and the tie sharing leave them and their pins
as they are, and they are released only for the supply connection. A metal revision moves the wire
of a bit from its tie cell to the spare tie cell beside it.

Timing budgets
==============

Targets hold at the slow corner (1.08 V, 125 C) with hold also checked at the fast corner. Clock
uncertainty is 0.3 ns for setup and 50 ps for hold, with 5% OCV. The SRAM figures below come from
the kit's Liberty at ``slow_1p08V_125C`` and ``fast_1p32V_m55C``. The operating point is a 0.19 ns
transition on the macro clock pin, a 0.03 ns transition on the data pin and 5 fF on ``DOUT``. The
table maximum covers all transitions in the Liberty tables.

.. list-table:: SRAM pin timing (ns)
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - Macro
     - Corner
     - ``DIN`` hold, op. point / max
     - ``ADDR`` hold, op. point / max
     - Clock to ``DOUT``, op. point / max
   * - 1024x64
     - slow
     - 1.09 / 1.22
     - 1.00 / 1.38
     - 7.35 / 7.58
   * - 1024x32
     - slow
     - 0.94 / 1.07
     - 1.00 / 1.38
     - 7.32 / 7.55
   * - 2P 256x32
     - slow
     - 1.07 / 1.20
     - 1.00 / 1.38
     - 5.33 / 5.57
   * - 1024x64
     - fast
     - 0.42 / 0.48
     - 0.42 / 0.64
     - 2.70 / 2.80
   * - 1024x32
     - fast
     - 0.37 / 0.43
     - 0.42 / 0.64
     - 2.69 / 2.79
   * - 2P 256x32
     - fast
     - 0.41 / 0.46
     - 0.42 / 0.64
     - 1.94 / 2.03

SRAM clock offset
-----------------

The macro inputs are driven by registers at the macro pins on the same clock. The macro's hold time
is met only if its clock pin is fed earlier than those registers by an offset ``D``. With the
table maximum of 1.38 ns (``ADDR``), 0.05 ns hold uncertainty, 0.10 ns OCV (5% of about 2 ns of
clock path not shared between the macro and the register) and the 0.27 ns minimum clock-to-Q of a
flip-flop at the slow corner::

    D >= 1.38 + 0.05 + 0.10 - 0.27 = 1.26 ns

The offset is set to 1.5 ns at the slow corner, which leaves 0.24 ns for wire and transition spread.
Clock buffer delays at the fast corner are about 0.46 of those at the slow corner, which gives an
offset of about 0.69 ns against a need of 0.64 + 0.05 + 0.05 - 0.12 = 0.62 ns (table maximum,
hold uncertainty, OCV and minimum clock-to-Q at the fast corner). Both corners are checked in
sign-off, and hold buffers cover any remainder. The offset also applies to the
``BIST_CLK`` pins.

The tree stage first puts delay cells ahead of each macro until it lies within 0.1 ns of its aim.
Once the leaf passes and legalization have settled the register mean of each branch, the one or
two cells that drive a macro's clock pins alone are given, singly and then as a pair, the buffer
or delay cell that brings the macro nearest its aim, or are taken out. In run r28 this left seven
of the eleven macros within 0.012 ns of 1.5 ns at the slow corner, the FFT delay line at 1.469 ns,
slice 2's ``u_acc_g1`` at 1.526 ns and symbol buffers 2 and 3 at 1.411 and 1.429 ns. The pass
judges each change on the placement estimate of the clock nets, whose loads it moves and puts back
when it tries to take a cell out, and the fresh estimate after the last legalization reads symbol
buffers 2 and 3 about 0.05 ns later than the pass did.

The write side loses the offset. With the worst ``MEN`` setup of 0.97 ns the registers still have
10 - 1.5 - 0.97 - 0.3 = 7.2 ns to reach the macro. The read side gains it. With 7.58 ns clock to
``DOUT``, 0.15 ns register setup, 0.3 ns uncertainty and 0.38 ns OCV, the wire from ``DOUT`` to its
register has 10 + 1.5 - 7.58 - 0.15 - 0.3 - 0.38 = 3.1 ns instead of 1.6 ns.

Report output window
--------------------

Report data leave rising-edge registers and ``rpt_clk`` leaves a falling-edge register, both through
``sg13g2_IOPadOut16mA`` pads. A word launched at a rising ``core_clk`` edge is captured by the rising
``rpt_clk`` edge 1.5 cycles later. It leads that edge by 15 ns, and the next word is launched
5 ns after it. The receiver needs 9 ns of setup (the output delay), which leaves a 6 ns budget, and
0 ns of hold, which leaves a 5 ns budget.

The pad's Liberty gives these delays at 10 pF:

.. list-table:: ``sg13g2_IOPadOut16mA`` at 10 pF (ns)
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Rise, input transition 0.02 to 0.33 ns
     - Fall
   * - slow (1.08 V, 3.0 V, 125 C)
     - 4.24 to 4.37
     - 4.05 to 4.06
   * - fast (1.32 V, 3.6 V, -40 C)
     - 1.81 to 1.94
     - 1.49 to 1.52

The clock and data pads cancel to first order, and the mismatch of rise against fall and 5% OCV on
about 4.7 ns of each path cost about 0.6 ns, which leaves more than 5 ns of setup margin. Even with
no credit for the clock pad, the data path of 0.35 ns clock-to-Q, 4.37 ns pad, 0.24 ns OCV and
0.3 ns uncertainty fits the 6 ns budget with 0.7 ns to spare. The hold budget of 5 ns covers the
fast-corner mismatch of 0.45 ns. The pad's Liberty capacitance limit (2.1 pF at the slow corner) is
below 10 pF, and those pins are listed with this reason in the sign-off configuration.

Because the report registers load on alternate cycles only, timing checks setup at the ``rpt_clk``
edge 1.5 cycles after the launch and hold at the edge 0.5 cycle before it. The testbench backs this
multicycle with an assertion that ``rpt_data`` and ``rpt_valid`` change only in the half-period that
follows a rising ``rpt_clk`` edge.

Sample and SPI inputs
---------------------

``smp_data`` and ``smp_frame`` settle at most 110 ns after each ``smp_clk`` edge, and the capture
register sees 140 ns of setup in each 250 ns half-period. The SPI inputs settle at most 8 ns after
the falling ``spi_sck`` edge, which leaves 12 ns before the rising edge, and ``spi_miso`` must be
valid 8 ns before the rising edge, which leaves 12 ns from the falling edge.

Verification figures
====================

The testbench prints these lines, which the sign-off limits read. The sustained run has ``workload``
in its name and runs at the real sample rate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - ``FIGURE processing_cycles N``
     - ``PROC_CYCLES`` read after a block, at most 2,250
   * - ``FIGURE report_latency_cycles N``
     - cycles from ``E_buf`` to word 0 at the pads, exactly 2,400
   * - ``FIGURE dropped_samples N``
     - ``DROPPED`` read at the end of the run, 0 in the workload
   * - ``FIGURE peak_start_ns N``, ``FIGURE peak_end_ns N``
     - the symbol-3 burst of a block, ``E_buf`` to ``E_buf + 2,250`` cycles
   * - ``FIGURE sym2_start_ns N``, ``FIGURE sym2_end_ns N``
     - the symbol-2 burst, from the buffering of symbol 2's last sample to 2,250 cycles later

The test vectors in ``tests/cases`` are written by ``model/gen_cases.py``. Each case has
``stim.hex`` (one transfer per line, seven hex digits ``{F, I[11:0], Q[11:0]}``, starting with
channel 0 of sample 0 of a symbol), ``expect.hex`` (33 four-digit words per reported block),
``thresh.hex`` (the ``THRESH`` value in two hex digits) and ``case.txt``. Each ``.hex`` file begins
with a ``//`` line naming the generator.
