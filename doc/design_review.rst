=======================
Design review findings
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below is a case that failed on the plan as written, with its fix in the specification
and the test or run that covers it. Findings 13 to 17 come from a second review of the plan. Every
row up to 17 held for the plan, and each fix was built into the first RTL. Findings 18 to 22 come
from the review of the plan for release 1.2 (spare cells, decap, the metal revision field and the
rtl check's pairing), read against release 1.1 as built.

The bench runs named below are the plusargs runs of ``tb/hanoi_tb.sv`` (for example
``test=workload``). A row whose test or run is still to come names the stage that brings it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - high
     - The plan took the burst of symbol 3 as the power peak, but the bursts of symbols 1 and 2
       access twice as many accumulator macros per cycle as symbol 3 (eight against four in the
       plan, six against three with the chosen six hypotheses, about 72 mW of macro power against
       38 mW as estimated from the typical Liberty energies), so a grid signed off at 1.25 times
       the symbol-3 power does not cover every block.
     - Sign-off keeps the window of the requirements (the last symbol). The grid is sized for the
       heaviest burst, and the project's own IR and current-density run also covers the symbol-2
       burst and the BIST phases at the same limits.
     - ``test=workload`` prints both windows (``peak_*`` and ``sym2_*``). ``make grid-ir`` on the
       routed chip of run r08 passes in the symbol-2 window (149.4 mW, worst drop 1.379% on VDD
       against 1.6%, worst current 19.4% of the LEF limit against 56%) and in the BIST phases;
       the macro power in it is an estimate from the SRAMs' typical-only Liberty.
   * - 2
     - high
     - Macro power was counted twice, once from the Liberty clock-pin energies (91.8 pJ per read and
       110.9 pJ per write of a 1024x64 macro) and once from the datasheet.
     - Macro power comes from the Liberty alone, with the activity of ``MEN``, ``WEN`` and ``REN``
       from the workload.
     - Power report of the workload, compared with access counts times the Liberty energy of one
       macro. The sign-off power check passes on the routed chips of runs r07 and r08 (an
       estimate on the SRAMs' typical-only models); the comparison with access counts times one
       macro's energy has not been made.
   * - 3
     - high
     - BIST started over SPI during a burst raises ``BIST_EN`` while the FFT reads the symbol
       buffer and the delay line, loses about 200 sample writes and feeds March data into the sums.
     - BIST starts only while the capture and datapath resets are both held, and is otherwise
       refused with ``STATUS.BIST_REFUSED``. ``MEN`` and ``BIST_MEN`` are low in the cycle before
       and after each ``BIST_EN`` edge.
     - ``test=bist`` (request in mid-burst refused, reports unchanged; full BIST passes). BIST on
       the final netlist passes in ``gatesim`` on the routed chips of runs r07 and r08.
   * - 4
     - medium
     - March C- at one access per cycle writes 110.9 pJ per macro per cycle, more than any macro
       draws in a burst.
     - BIST runs in three phases and accesses each macro on alternate cycles.
     - ``test=bist``. The own IR and current-density run on the BIST window comes with the first
       routed chip.
   * - 5
     - high
     - A reset released by a synchronizer on ``spi_sck`` loses the first two bits of the first
       frame, and a read response crossing back through two ``spi_sck`` flops is about three
       clocks late.
     - The SPI side is cleared while ``rst_n`` is low or ``spi_csn`` is high and released by the
       falling ``spi_csn``, timed as recovery. Reads carry a dummy byte, and the response is held
       data qualified by a toggle.
     - ``test=spi`` (first frame after each reset, read-back of every register). Recovery is
       timed by sign-off from the first routed chip.
   * - 6
     - high
     - Internal asynchronous resets come from flops that sit on scan chains, so shifting a 0
       through a reset synchronizer clears every chain in mid-shift.
     - In ``test_mode`` every internal asynchronous reset is ``rst_n`` through
       ``hanoi_reset_mux``. The ``CTRL`` resets are synchronous.
     - Scan shift simulation through every chain of the final netlist, and sign-off
       ``crossings`` in every mode. Both come with the first routed chip.
   * - 7
     - medium
     - A capture reset released while the sample toggle is 1 makes the core see an edge, take a
       stale word as channel 0 and misplace up to 15 samples.
     - At release the toggle detector loads the synchronized toggle, and words are taken again from
       the first one with ``smp_frame`` high. Words discarded before it count as dropped.
     - ``test=capture_reset`` (capture reset released at both toggle parities, first accepted
       word and ``DROPPED`` checked).
   * - 8
     - high
     - With each FFT stage halving, a strong in-bin tone makes the 16-bit sum of the right
       hypothesis clip below a neighbour's, and a 45-degree rotation of a full-scale value
       overflows.
     - The bin is scaled by a rounded right shift of two before the rotators, so no tone from
       12-bit samples can overflow a sum. Saturation stays as a guard.
     - ``test=tone`` (full-scale tones at 0 and 45 degrees, no saturation, right bin and
       hypothesis), checked bit for bit against the model.
   * - 9
     - medium
     - Slices that send only their larger squared magnitude leave the noise sum about 25% low.
     - Each slice also sends the sum of its squared magnitudes for every bin.
     - ``test=noise`` and ``test=threshold`` against the model, bit for bit.
   * - 10
     - high
     - Report data launched when ``rpt_clk`` falls leave only about 0.13 ns of setup at the slow
       corner, and one leaf net cannot drive 18 registers within the fanout limit of 8.
     - ``rpt_clk`` comes from a falling-edge divider, so each word leads the capturing edge by
       15 ns (6 ns setup budget, 5 ns hold). A bench assertion backs the multicycle, and the output
       pads' capacitance limits are listed with a reason in the sign-off configuration.
     - Report-phase assertion in every bench run that reports. Sign-off timing of ``rpt_*`` comes
       with the first routed chip.
   * - 11
     - high
     - The symbol buffers side by side, two accumulator columns and the FFT left 248 um of a
       2,650 um core for the FFT and every halo, and macros on three edges left one north-south
       path.
     - Symbol buffers in one column at the west corners, the delay line above the south pair, an
       FFT column, an 80 um channel between the accumulator columns, and signal pads over open
       columns.
     - Floorplan and global placement in CI with ``scripts/check_floorplan.tcl``, and the layout
       picture in the README.
   * - 12
     - medium
     - An SRAM clock 0.8 ns early misses ``DIN`` hold of up to 1.1 ns and ``ADDR`` hold of up to
       1.4 ns at the slow corner on about 860 macro inputs.
     - The clock offset is derived from the hold tables plus uncertainty and OCV (specification,
       section Timing budgets) and checked at both corners.
     - Sign-off hold at slow and fast: met at every macro input on the routed chips of runs r07,
       r08 and r11 (r08 misses hold at 12 endpoints, the worst on the sample inputs
       ``held_word``; r11 meets hold at every endpoint in every mode).
   * - 13
     - high
     - Raising ``spi_csn`` right after a write cleared the request toggle and held data before the
       core took them, and the cleared toggle looked like a second request to address 0. Reads had
       the reverse fault after an odd number of responses.
     - ``spi_csn`` clears only the bit counter and frame state. The request toggle, the held
       request and the response synchronizer are cleared by ``rst_n`` alone.
     - ``test=spi`` (``spi_csn`` raised right after the last edge of a write, then a read-back and
       a check that no other register changed).
   * - 14
     - high
     - ``rpt_clk`` stopped after the last word, so a receiver that registers the port had no edge to
       use the last word until the next block, 4.096 ms later.
     - ``rpt_clk`` runs two idle periods with ``rpt_valid`` low before word 0 and two after the last
       word, in the same phase.
     - Report-phase assertion in every bench run that reports (idle periods counted).
   * - 15
     - high
     - A capture or datapath reset alone left the symbol index out of step with the sums, so later
       symbols were added to stale rows and a false report followed.
     - Either reset clears the symbol index and cancels the unfinished block and its report timer.
       The first complete symbol after release is symbol 0, which writes without reading.
     - ``test=datapath_reset`` (datapath reset in mid-burst, held over a symbol and during a
       frame, then a correct report of the next block) and ``test=capture_reset``.
   * - 16
     - high
     - Releasing the ``CTRL`` resets while BIST ran let capture write into macros that BIST still
       owned, losing samples uncounted and feeding March patterns to the FFT.
     - The hardware holds both resets while BIST runs. A release written during BIST takes effect
       when ``BIST_BUSY`` falls, after the last ``BIST_EN`` guard cycle.
     - ``test=bist`` (resets cleared during BIST, then a check that capture starts only after).
   * - 17
     - high
     - With ``spi_csn`` already low, a rising ``rst_n`` released the SPI side in mid-frame, so the
       rest of the frame was decoded as a new command.
     - A core-domain enable, cleared by ``rst_n`` and set once the synchronized ``spi_csn`` has been
       seen high, holds the SPI side clear until then.
     - ``test=spi`` (``rst_n`` pulsed in mid-frame, no register written).
   * - 18
     - high
     - Decap cells are of class CORE SPACER, so the antenna rounds and the repair stage, which took
       fill out with ``remove_fillers`` and placed it again among routed wires, would lose them or
       put them back where they break the kit's rule M1.b. The GDS stage puts Metal1 fill only
       over ``sg13g2_fill_*`` cells.
     - Decap goes in once, before the first detailed route, on a stated share of each region's
       free sites. The antenna rounds and the repair stage take out and put back plain fill alone.
       The Metal1 density is given beside the drc result.
     - Decap count in the final database and plain fill alone removed by the antenna rounds
       and the repair stage (record of r28). The drc check with the Metal1 density comes with
       release 1.2's sign-off run.
   * - 19
     - high
     - Spare groups on a pitch that keeps every register within 150 um need about 96 groups (about
       23,700 um2, 2% of the cell area), which would break the cell-area target before repair
       adds anything.
     - About 50 groups on a grid of about 300 um, every register within about 210 um, at about 1%
       of the cell area, counted apart from the logic.
     - ``make cells`` with the spare cells as a class of their own (record of r28).
   * - 20
     - high
     - A spare flip-flop with its clock tied fails the flow's placement check on an unclocked pin,
       and a ``dont_touch`` spare flip-flop stops the tree builder. One pass of the rtl check under
       load proves nothing, since two of four loaded runs had already passed.
     - Spare flip-flops stay free of ``dont_touch`` and off the scan chains, and the placement
       check leaves their clock pins out by name with a reason. The rtl check's target is pairing
       by name with the spares counted apart, and three passes under a stated load.
     - CI's placement and floorplan checks (59 spare clock pins left out, no spare flop on a
       chain); the rtl check under load on r25's netlist (record of r26) and on r28's (record of
       r28).
   * - 21
     - medium
     - A metal-only change cannot add a cell, yet the flow's only antenna repair inserts diodes, so
       a long new wire to a spare input would fail the ``frozen`` check.
     - The specification states how a metal-only change repairs an antenna without a new cell, by
       routing the long run of a new wire on a higher layer.
     - Hanoi-CPD specification, section Metal-only changes.
   * - 22
     - medium
     - The floorplan's ``repair_tie_fanout`` replaces tie instances written in the RTL, so revision
       tie cells kept only through synthesis and the tie sharing would be lost, and software that
       compares all of ``ID`` would break at the first metal revision.
     - The revision tie cells are ``dont_touch`` before every tie step. The interface document and
       the integration notes tell software to identify the design by ``ID[15:4]`` alone.
     - Final netlist listing of the four revision tie cells (record of r28); Hanoi-CPD interface,
       section Registers.
