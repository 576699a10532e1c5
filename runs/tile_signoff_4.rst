Tile sign-off with buffered scan inputs
=======================================

The tile of run tile-signoff-3 failed the electrical check's port buffer item on two
scan inputs::

    port_buffers  2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]

The flow never buffered its scan inputs. Until the hold margin came down from 10 ps to
3 ps, every scan input got a hold buffer in front of its chain's first flop, and that
hid the omission. The clock-tree stage now puts a BUFx2 at each ``scan_in`` pin, beside
the scan output buffers (``buffer_input_port`` in flow/common/scan.tcl), ahead of the
tree and of the chains' restitching, which keeps the buffer at the chain's head.

Since flow/common/scan.tcl changed, the tile was built again (commit 43c9f83) from the scan stage with
``make tile-views tile-gds tile-picture tile-handoff`` (``build/tam_tile``, 4 threads).

Results
-------

==================================  ==================  ==================
item                                tile-signoff-3      tile-signoff-4
==================================  ==================  ==================
die                                 68.74 x 96.12 um    68.74 x 96.12 um
hold buffers, scan (Q to SI)        292                 298
hold buffers, elevator pins         128                 128
hold buffers, stream and result     408                 408
hold buffers, other                 444                 459
hold buffers, all                   1,272               1,293
ECO hold buffers                    15                  45
routed utilisation                  57.5%               57.5%
setup at SS, final (flow)           +8.5 ps             +7.3 ps
hold at FF, final (flow)            +0.1 ps             +1.2 ps
detailed route                      59 min              49 min
ECO (every signal net rerouted)     45 min              43 min
==================================  ==================  ==================

The scan shift check passes on the final netlist with the restitched chains (8 chains,
``scripts/scan_shift.py build/tam_tile/final.v build/tam_tile/cts_scan_chains.txt``), and
``scripts/check_targets.py --final`` passes 6 of 6.

Sign-off
--------

``signoff run signoff/tam_tile.toml -j 8 --record`` gave SIGNOFF FAIL with 26 passed,
and its two failures were the pending rows for electrical and record, which nothing
failed under any more. It wrote the run's figures to runs/signoff.csv. With both rows
removed, ``signoff run signoff/tam_tile.toml -j 8`` gave:

``SIGNOFF PASS tam_tile: 28 passed``, with frozen, macros, antenna, rebuilt, levels and
faults not applicable, and the record check passing on the figures just written.

Sign-off's figures: setup +7.3 ps at SS, hold +1.2 ps at FF, cell area 3,748.7 um2, die
6,607.5 um2 against the goal of 7,000 um2, wire 187,930 um, power 11.2 mW.

What is still thin
------------------

Setup and hold margins are small. The binding setup path is still the clock-gate
enable of the deskew strobe register (from ``compactor.table_address[1]``, +7.33 ps in
the final report), whose gate was clocked about 130 ps before the launching register in
tile-signoff-3; we have not measured that skew again here. The tree builder balances gated and free branches only coarsely,
and we have not changed that. The ECO reroutes every signal net of the tile for a few
dozen buffers, because the router does not take up routed wires again.
