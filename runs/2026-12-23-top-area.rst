Where the top's cell area goes
==============================

The top's own cells grow from 3,989.8 um2 after synthesis to 7,284.1 um2 in
the final layout of 7f1269f, and that growth, more than the synthesized logic,
keeps the die from the outline of the second freeze. ``make area-table``
(``scripts/area``) splits the top's cell area at every stage of the flow by
origin: the synthesized logic by unit, the scan swap, resizing, and each step's
buffers told apart by name and by the first stage database that holds them.
It then traces every buffer back to the first driver that is not a buffer and
forward to the first sinks, and gives the length of the net that it sits on
(the half-perimeter of the driver and those sinks at placement).

We ran it on two builds: the layout of 7f1269f, rebuilt from fd6f233 (same
final DEF, md5 c67000f2bd73), and the abutted layout of d770e47
(``top-abutted``, final DEF md5 f6aaf38cd248). Tiles, SRAMs, taps, end caps
and fill are left out.

Area by origin
--------------

===============================================  ===========  ========  ========  ========  ========
origin, um2                                      synthesized  7f1269f             d770e47
-----------------------------------------------  -----------  ------------------  ------------------
\                                                             placed    final     placed    final
===============================================  ===========  ========  ========  ========  ========
input port registers                             519.3        519.3     519.3     519.3     519.3
output registers                                 652.7        651.8     651.1     652.2     651.7
correction                                       1,234.2      1,232.9   1,230.7   1,231.2   1,230.1
span read and write                              541.6        541.5     541.2     541.9     541.9
checker, reduction, loop                         608.0        591.1     584.9     607.4     589.8
broadcast, settings copies, receiver, APB,       433.2        433.1     432.8     432.8     432.7
control, column valids
scan swap                                        0.0          610.8     610.8     610.8     610.8
sizing                                           0.0          12.8      16.7      8.3       11.5
tie cells                                        0.7          67.4      67.4      67.4      67.4
port buffers                                     0.0          170.1     166.6     154.3     147.8
repair buffers, global placement                 0.0          831.1     775.5     734.0     703.4
repair and slew buffers, placement repair        0.0          272.8     225.2     257.6     236.4
clock tree, balance delays, trunk and taps       0.0          0.0       231.5     0.0       232.1
repair after the tree                            0.0          0.0       91.5      0.0       95.1
hold pads after the tree                         0.0          0.5       892.7     0.9       678.4
hold pads of the ECO stage                       0.0          0.0       246.4     0.0       1.9
sum                                              3,989.8      5,935.1   7,284.1   5,818.1   6,750.1
===============================================  ===========  ========  ========  ========  ========

The largest items of 7f1269f, with the nets behind them:

* Hold pads, 1,139 um2 (15,411 pads). 6,133 of them sit between the input
  ports and the input word registers, 4 a bit (nets of 51 um mean). The
  minimum input delay is 0 from the port registers' mean clock arrival, and
  the registers see 300 to 330 ps of clock at FF with a 5% derate either way.
  At FF the register of ``in_data[293]`` was clocked 45 ps after the early
  reference, and with 8 ps of uncertainty and 1 ps of hold its path needed
  57 ps where the port buffer gave 11. About 5,000 more sat on scan ``SI`` pins behind the output,
  correction, read and input registers, on nets of 2 to 7 um: neighbours on
  a chain stood under different leaf gates. 4,199 of all the pads came from
  the ECO stage, which padded to 25 ps the ends that the repair after the
  tree had left at 20 ps.
* Buffers of the timing-driven global placement, 776 um2 (6,748): the tiles'
  rotated data climbing to the SRAM row (1,838 buffers, nets of 118 to 191 um),
  the input words to the upper row (771, 102 um), the output words to the
  north pins (639) and the scan enable (596 on one net of 528 um).
* The scan swap, 611 um2: every one of the 8,378 flops becomes a scan flop.
* The clock tree, 232 um2, and the port buffers, 167 um2.
* Tie cells, 67 um2: one for each of the 1,536 write-mask pins of the buffer
  SRAMs, which the wrapper ties high.

Cuts
----

* Scan chains now take the flops of one clock net in a row
  (``flow/cpr/scan_stitch.tcl``). The pads on ``SI`` pins fell from about
  5,000 to about 850, the largest group 770 behind the input registers.
* Hold repair after the tree and in the ECO keeps 10 ps in hand instead of 20
  and 25 ps, and only the upper row's input registers, which flat timing reads
  21 ps worse, get that much more hold uncertainty in the repair
  (``flow/cpr/hold_targets.tcl``). The ECO stage added 32 pads instead of
  4,199.
* Together: hold pads 1,139 to 680 um2 (15,411 to 8,197 pads), the top's final
  cells 7,284 to 6,750 um2.

We also tried the global placement without keeping its buffers (a
placement-only run of the abutted floorplan). Placement repair then put in
3,741 slew and load buffers on 1,834 nets, and the placed sum fell only from
5,935 to 5,850 um2, while global routing of that run overflowed (together with
the pin change of ``top-abutted``). The setting went back: those buffers are
needed on the long nets across the tiles whichever step adds them.

What was not cut, and why
-------------------------

* The input ports' hold pads (548 um2 in d770e47, 6,441 pads). The minimum
  input delay of 0 is the specification's, and the pads follow from the
  clock derate at the registers. They could only shrink with less clock
  latency at the ports, which the tiles' 216 ps of tree and the skew limit
  across the block set.
* A 1,536-bit register stage of the top (the input, read, correction or output
  registers). The bench is locked and bit-exact, and its cases give the cycle
  of every output word, so a stage taken out of the stream changes when every
  word leaves. The span delay counts in valid words, so no narrow register of
  the control path can give the cycle back. The RTL stays frozen at 0adc83d.
* The scan swap is full scan, which the specification asks for.
* The tie cells: one tie cell for all 64 mask pins of an SRAM would save about
  65 um2, too little to move the outline. Not done.
