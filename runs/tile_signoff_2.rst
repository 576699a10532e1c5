Tile second routed run and sign-off
===================================

The tile was run again from its grid to its views (``make tile-gds tile-views``) on
commit 2989d7d with the fixes of the first run, then the ECO stage as it stands in
commit 30af811, and signed off (``signoff run signoff/tam_tile.toml``, out folder
``build/signoff/tam_tile``). Every check passed except ``record``, which needs the
figures in ``runs/signoff.csv``. The same run with ``--record`` (out folder
``build/signoff/tam_tile_rec``) wrote them and ended ``SIGNOFF PASS tam_tile: 26
passed``, with frozen, macros, antenna, rebuilt, levels, goals and faults not
applicable to the tile.

Changes from the first run
--------------------------

* The last M5 strap pair ends 2.1 um from the east edge instead of 7.4 um.
* Scan-enable buffer nets are named apart from their cells, and each ``scan_out`` has
  a buffer at its pin.
* ``repair_design`` at global route keeps a 30% slew margin.
* The down lanes' hold budget at the tile pin is 30 ps, which the top provides.
  With 0 ps the hold buffers at the pin left the same paths 15 ps of setup, and
  ``repair_timing`` stopped short of its hold margin.
* Hold endpoints that repair leaves under the margin get a buffer each
  (``mend_hold``), and the ECO stage mends hold on the extracted routed tile with a
  12 ps margin.
* The tower bits ``str_user[4:2]`` are listed as unread inputs with their reason.

The first ECO attempt kept the routed wires and rerouted only the changed nets. The
detailed router stopped with a segmentation fault after reporting zero-length
segments in the wires it had read back (``bp.y() >= ep.y()``). The stage now removes
every signal wire and routes again from the global routes, which took 51 minutes and
ended with no violation.

Results
-------

=================================  ==============  ==============
item                               first run       this run
=================================  ==============  ==============
setup WNS at SS, sign-off          +18.2 ps        +51.1 ps
hold WNS at FF, sign-off           -2.3 ps         +10.7 ps
hold buffers                       4,259           4,397
router violations                  0               0
IR drop (sign-off, at peak)        0.81%           0.18%
power, workload                    11.5 mW         11.4 mW
utilisation                        61.7%           62.2%
clock skew, port skew              64 ps, 15 ps    59 ps, 17 ps
clock insertion at SS              276 ps          275 ps
clock pin slew at TT               38.9 ps         47.3 ps
sign-off verdict                   FAIL (8)        PASS
=================================  ==============  ==============

Before the ECO the extracted hold slack was +4.3 ps in func and +6.4 ps in shift at
FF (``eco_before.txt``). The ECO added 310 buffers and left +10.7 ps and +12.1 ps, the
margin that the top's flat timing needs. Setup stayed at +51 ps.

The views (LEF, Liberty at SS, TT and FF, one corner a session) were written from this
database. The tile's mean clock latency is 154 ps at FF, 191 ps at TT and 257 ps at SS
behind its clock pin.

The scan shift check (``scripts/scan_shift.py`` on ``final.v``, out folder
``build/scanshift/tam_tile_final``) flushed a pattern through all eight chains of the
final netlist, 655 or 656 flops each, in 39 s.

Not checked here: the tile inside the top (flat timing and the flat IR maps), which
need the routed top.

Excerpt of the sign-off report::

    PASS  lvs          7 of 7 items passed, 71 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        30 of 30 items passed, 319 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=22319 die_area_um2=6503.7 cell_area_um2=3990.2 power_mw=11.436
      setup_slack_ns=0.051109 hold_slack_ns=0.010721 timed_endpoints=21336
    SIGNOFF PASS tam_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, goals, faults, record
