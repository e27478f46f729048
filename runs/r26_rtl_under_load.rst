======================================================
r26: the rtl check under load on release 1.1's netlist
======================================================

The sign-off rtl check failed in r24's sign-off run and in r22's first release run, and passed in
seven other runs on the same final netlist and RTL. Both failures paired 8,228 registers where the
passing runs paired 9,261, and left 1,090 of the RTL's registers and 803 of the netlist's without a
partner. Registers that names do not pair are left to the check's search for register
correspondences, which stops after 30 minutes of wall-clock time in signoff 1.6d, so a loaded
machine is the likeliest cause. Run r26 tried to reproduce the failure on r25's build before the
netlist's names were changed.

Load and result
===============

A clone of 23d1b8f with ``build/`` linked to r25's build ran ``signoff run signoff/hanoi.toml -j 8
--only rtl`` three times at once, each with its own ``--out``, beside eight busy threads (shell
loops), so that each try had two other rtl checks and the eight threads beside it on the 15 cores.
Synthesis and bench runs of the next release ran beside them for part of the time. All three tries
passed::

    try 1: PASS  rtl          7 of 7 items passed, 808 s
    try 2: PASS  rtl          7 of 7 items passed, 765 s
    try 3: PASS  rtl          7 of 7 items passed, 790 s

Each proved 9,229 of 9,261 registers' next states and left the same 32 compare points (bits 11 to
14 of ``u_core.u_report.flag_word``) to 20,000 random cycles, as in r25. The failure was not
reproduced. Each try took 13 minutes, against 45 to 53 minutes inside the whole sign-off runs of
r22 to r25, where the command runs its other checks beside it, so this load did not bring the
search near its limit.

Pairing by name
===============

``scripts/register_names.py`` lists the RTL's registers as the check's first reading elaborates them
and the netlist's flip-flops, and pairs them by name. On r25's final netlist it pairs 7,125
registers and leaves 2,094 of the RTL's and 1,651 of the netlist's, which the check's search then
has to settle:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Cause
     - RTL
     - Netlist
   * - FFT delay lines, whose words synthesis packs into two wide words (``line[1][480]`` holds
       ``line[16][0]``)
     - 1,632
     - 1,632
   * - constant registers, removed
     - 162
     -
   * - unread registers, removed
     - 128
     -
   * - equal registers merged into a live one (BIST copies of ``u_acc_g0`` and ``u_sb0`` to
       ``u_sb2``, equal bits)
     - 157
     -
   * - merged into a flop named after an unread bit (``low_re`` and ``low_im`` of ``u_w8``)
     - 15
     - 13
   * - scan lockup latches, added in layout
     -
     - 6

The failing runs' figures are what the search had left when it stopped: of the 2,094, the 162
constants are not counted by the check, and it had paired 832 delay-line bits and 13 merged bits
(1,090 = 2,094 - 162 - 845 + 3 bits of ``u_fft_delay.check_q`` that it dropped after a difference).
The fix, a synthesis that keeps the RTL's names, is judged in run r27.
