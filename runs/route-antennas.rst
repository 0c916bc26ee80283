Antenna diodes at the corner macros
===================================

The route stage of commit d5367db stopped after detailed routing, when the
antenna repair placed a diode that found no site (DPL-0036). Its first rerun
with the diodes ahead of the repair at global route stopped the same way,
at global route::

    [INFO GRT-0012] Found 218 antenna violations.
    [INFO GRT-0302] Inserted 156 jumpers for 116 nets.
    [INFO DPL-0035]  ANTENNA_106
    [ERROR DPL-0036] Detailed placement failed.

Legalized with a longer reach, the diode moved 324.5 um. The blanket diodes
that stood beside every macro pin showed where: the farthest moved 339.6 um,
all from the outer ends of the pin edges of the four corner row macros::

    FAR 339.6 um u_core.u_coef1.macro.u_macro/A_DIN[63] at (2884.4, 2615.8) -> (2597.8, 2562.8)
    FAR 330.8 um u_core.u_tab_a0.macro.u_macro/A_DIN[0] at (417.6, 2615.8) -> (714.2, 2581.7)

Those pin edges run on past the centre into the side bands, which the
floorplan blocked for routing alone, so the nearest row lay beyond the
column macros. The floorplan now keeps a 20 um strip of rows open in front
of those pin edges, 5 um away, under soft blockages: the placer keeps out,
and the legalizer can use them. The kit's SRAM abstracts carry antenna areas
for every pin (1,289 antenna statements in the 1024x64 abstract), so the
checker judges the nets that cross a macro's edge itself, and the 3,952
blanket diodes were removed.

With the strips, the antenna repair at global route placed every diode::

    [INFO GRT-0012] Found 252 antenna violations.
    [INFO GRT-0302] Inserted 205 jumpers for 142 nets.
    [INFO GRT-0015] Inserted 342 diodes.
    ...
    [INFO GRT-0006] Repairing antennas, iteration 4.
    [INFO GRT-0012] Found 0 antenna violations.

but the repair that followed stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` in repair_design, also after a fresh
``estimate_parasitics -global_routing``. The antenna repair therefore runs
after the repair at global route again, as before, where it ended with no
violation in five iterations (233, 11, 0).
