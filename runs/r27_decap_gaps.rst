============================================================
r27: first build of release 1.2, stopped in the repair stage
============================================================

Run r27 built the scripts of release 1.2 from synthesis in a build of its own at 8 threads: flops
named after the RTL bits, the revision field's tie cells, 59 spare groups, decap before the first
detailed route, and the first form of the macro offset pass in the tree stage. It reached the
routed database and stopped in the repair stage.

What it showed
==============

Synthesis and placement gave what the plan asked::

    spare cells: 59 groups on a 284.4 by 284.3 um grid, 948 cells, 12446.8 um2, farthest register 216.7 um from a group
    sg13g2_tiehi: 9344 tied pins on 1306 cells, 8038 removed
    sg13g2_tielo: 80 tied pins on 16 cells, 64 removed
    decap: 65281 cells kept of 224010

The first placement check found every spare gate and tie cell and the four revision tie cells with
their supply pins on no net, because a ``dont_touch`` cell takes no connection and
``global_connect`` skips it. The grid stage now releases the revision tie cells for the supply
connection alone, and the spare cells are connected before they are made ``dont_touch``. The
floorplan check then failed on the 59 spare flip-flops, which it took for scan flops off every
chain, and now leaves them out by name and fails if one is on ``scan_en`` or a chain. Both checks
then passed.

On the routed wires, before repair, the flow's extraction read::

    routed    slow setup   0.427 hold  -0.311  fast setup   3.625 hold  -0.159

The repair stage stopped at its legalization::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  clkbuf_leaf_326_u_core.fft_clk_regs
    [ERROR DPL-0036] Detailed placement failed.

The stage locks every cell that it did not change, decap included, and five clock buffers that it
had sized up for slew found no gap wide enough. The decap pass had kept one cell in two along each
row, so the free sites between decap cells were no wider than a cell. It now keeps, of each period
of 64 sites in a row, the region's share at the start of the period and leaves the rest free, which
gives gaps of 32 to 58 sites every 31 um in every row. The same shares hold (48.6%, 38.8%, 25.0% and
10.7% of the free sites on r27's routed database).

With the final stage run on the routed database, ``scripts/register_names.py`` paired all 8,770
flip-flops of the netlist with the RTL by name, left 449 RTL registers without a flop (162
constant, 146 unread, 141 merged equal registers), 6 lockup latches, and counted the 59 spare
flip-flops apart.

Not run
=======

No repair, GDS or sign-off check ran on r27's databases. Its tree was built with the first form of
the macro offset pass, which run r28 replaces.
