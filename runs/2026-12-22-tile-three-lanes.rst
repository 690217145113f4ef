Tile: three lanes
=================

The package now sets ``LANES = 3``, so the tile has 96-bit stream ports
(``in_data``, ``out_rot_data``) and 72 decision bits. We took it through
synthesis, floorplan, placement, clock tree, routing and the final fill and GDS
with the flow unchanged (``make place-tile``, ``make final-tile``,
``make views-tile``, on 6 threads). The make include gained a final stage that
copies the flow's own DEF and GDS to ``build/cpr_tile/final`` and the placed DEF
to ``build/cpr_tile/placed.def``, and the stage report now gives the SLVT share.

Synthesis and floorplan
-----------------------

Synthesis gave 13,720 cells (1.51 times the two-lane count), of which 1,921 are
flops and 10 are the leaf clock gates, in 1,923.8 um2, with 19.4% SLVT. With
every flop at its scan size the netlist needs 2,063.9 um2, so the fixed core
width of 36.072 um took 303 rows at 70%::

    tile outline: 2063.9 um2 of cells with 1921 scan flops, core 36.072 x 81.810 um in 303 rows
    pins: 100 south, 233 north, clock at y 41.436

The die is 37.152 x 82.890 um, close to the planned 37 x 80 um. The 233 north
pins fill the free M5 tracks down to the minimum pitch of two tracks (0.096 um).

Placement
---------

The placed tile misses by 1.4 ps on one endpoint, the same settings path that
bound the two-lane tile::

    in_inv_scale[1] (in)                        227.3
    input113/Y (BUFx6f_ASAP7_75t_SL)            245.0
    _19220_/Y (INVx8_ASAP7_75t_SL)  fanout 38   276.6
    _20465_/Y (AO222x2_ASAP7_75t_R)             400.7
    carry chain (FAx1, MAJx2), 11 cells         677.9
    g_lane[0].u_slicer.scaled[0][15]/D          required 676.5, slack -1.4

Each scale bit now feeds the partial products of three lanes. The worst
register-to-register path (the rotator's ``saved_sum``) has 1.8 ps to spare.
Global placement ended at an overflow of 0.099 and the picture shows an even
spread with no empty band.

Clock tree, routing and sign-off
--------------------------------

The tree reaches 1,921 sinks at 196 to 210 ps (14 ps of skew). Global routing
left 14 tracks of overflow on 13 gcell edges, and the router finished with no
violation.

===============================  ===============  ==============
figure                           two lanes        three lanes
===============================  ===============  ==============
synthesized cells                9,062            13,720
die (um)                         37.152 x 55.350  37.152 x 82.890
placed cells                     n/a              14,541
placed WNS / TNS (ps)            -1.5 / -1.5      -1.4 / -1.4
routed WNS, flow (ps)            +36.1            +17.9
routed hold, flow (ps)           +6.3             +0.4
setup slack, sign-off (ps)       +16.1            +6.0
hold slack, sign-off (ps)        +18.1            +16.4
cells after routing              10,543           15,886
cell area after routing (um2)    1,499.5          2,255.4
utilization after routing        77.3%            77.2%
SLVT share after routing         n/a              23.2%
flops behind a clock gate        99%              99.4%
routing overflow (tracks)        9                14
DRC markers                      0                0
===============================  ===============  ==============

Sign-off's setup path is the placed one, ``in_inv_scale[1]`` to
``g_lane[1].u_slicer.scaled[3][15]``, and its slack is 12 ps below the flow's.
The flow's hold figure of +0.4 ps is a shift path (QN to SI of the rotator's
flops) read with both corners in one session. Sign-off reads +16.4 ps at FF.
Its clock group gave 182 ps of latency at SS, 21 ps of skew and a clock slew
of 27 ps. Both chains were traced after routing (960 and 961 flops).

The early run on the placed DEF passed lock, taps, constrained and exceptions.
The layout run (``--only slack,electrical,clocks,sdc,constrained,exceptions,placement,routing``)
passed everything but ``sdc``. Both runs fail ``sdc`` in the same four items::

    fail driver/func: clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver; ...
    fail load/func: out_dec[0], out_dec[10], out_dec[11] and 187 more: no [[timing.port]] gives load_ff (the SDC has 4)

The tile's configuration has port budgets but no entry with the port drivers
and load (BUFx4 on ``clk``, BUFx2 and 4 fF on the rest), as the top's limits
have. A trial copy of the configuration with those two entries added passed
``sdc`` (20 of 20) on the same layout, so the layout is not at fault.

Open
----

* The tile's configuration needs the driver and load entries.
* The settings path through ``inv_scale`` binds at every stage with a few
  picoseconds. Registering the settings inside the tile would remove it.
* The timing views are written from the routed database before fill.
  Power, drop, grid, DRC and LVS were not run.
