Tile: first layout at full size
===============================

We took the first complete ``cpr_tile`` RTL (LANES = 2) through synthesis,
floorplan and placement with scan flops, clock gates, 5% derates and the
clock uncertainty in place, then on through the clock tree and routing to see
what the next stages add. The commands were ``make synth-tile``,
``make place-tile``, ``make route-tile`` and ``make views-tile``, on 6 threads.

Synthesis
---------

Synthesis at the slow corner with RVT, LVT and SLVT gave 9,062 cells, of which
1,289 are flops and 10 are the RTL's leaf clock gates, in 1,273.9 um2. All flops
but the 11 of the clear and valid pipeline are behind a gate (99%). The
synthesis estimate met 740.7 ps with 2 ps to spare.

The first synthesis timed the settings inputs 176 ps too optimistically, because
the tool adds its estimated tree depth to input delays given on the real clock.
The port budgets count from the mean arrival at the registers, so the synthesis
script now sets the clock latency to zero before synthesis. The settings path
then became the latest path of the estimate, as it is after placement.

Floorplan
---------

The core is 36.072 um wide and as tall as the netlist needs at 70%, with every
flop counted at its scan size. That gave 201 rows, a core of
36.072 x 54.270 um and a die of 37.152 x 55.350 um. The tile is smaller than
the planned 36 x 76 um because the synthesized area is well under the plan's
15,000-cell estimate. The 68 south and 177 north pins fit on M5 tracks clear of
the M5 straps, at a pitch of about 0.5 um and 0.19 um.

Placement
---------

::

    stage 3_place
    wns -11.7
    tns -55.0
    hold -10.6
    cells 9620
    area 1412.6
    utilization 72.9

The 11 failing endpoints are all register 8 of the slicer (``scaled``) and one
lane error bit, and the worst starts at a settings port::

    in_inv_scale[1] (in)                        225.0
    input81/Y (BUFx3_ASAP7_75t_SL)              247.6
    rebuffer551/Y (BUFx5_ASAP7_75t_SL)  fanout 35   283.9
    _13688_/Y (OA222x2_ASAP7_75t_R)             392.5
    9 carry cells (FAx1, MAJx2)                 610.5
    AO32x1, AO331x1, MAJx2, OAI21x1             689.1
    g_lane[0].u_slicer.scaled[1][15]/D          required 677.4, slack -11.7

So ``y = x * inv_scale`` takes the scale straight from the port, which has 30%
of the period outside the tile, and each scale bit drives 35 partial-product
gates. The worst register-to-register path is the lane error sum
(``u_detector.product[3][0]`` to ``u_detector.error[13]``, 21 cells, a ripple
of 16 full adders), at -1.7 ps. The stream inputs have 120 ps to spare, and the
outputs 63 ps.

Clock tree and routing
----------------------

The tree has a latency of 171 to 191 ps with 20 ps of skew. With port budgets
taken against the built tree, setup was met at every stage after placement.

=============  ========  ========  ========  =======  ========  =====
stage          WNS (ps)  TNS (ps)  hold      cells    area um2  util
=============  ========  ========  ========  =======  ========  =====
synthesis      +2 (est)  n/a       n/a       9,062    1,273.9   n/a
floorplan      +27.6     0         -6.8      9,062    1,367.8   70.6%
placement      -11.7     -55.0     -10.6     9,620    1,412.6   72.9%
clock tree     +15.9     0         +10.0     9,939    1,452.0   74.9%
routing        +34.0     0         -4.3      n/a      n/a       n/a
=============  ========  ========  ========  =======  ========  =====

Routing left 7 tracks of overflow on 7 gcell edges and no DRC marker. Hold
failed by 4.3 ps at the fast corner after extraction, on inputs (``in_cos`` and
``in_sin`` into register 5), which the 10 ps margin of the tree stage did not
cover. The next run raises the margin.

Open
----

* The settings ports feed register 8 through the multiplier. Registering
  ``inv_scale``, ``radius_sq`` and ``clip_max`` inside the tile would remove
  these port paths, at a cost of one cycle in the settings path.
* Timing is by the flow's own estimate and extraction. Sign-off timing was not
  run; the early check passed lock, constraints, exceptions and taps.
