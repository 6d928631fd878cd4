Pad ring and bonding
====================

Kariba-COR sits in a 56-lead QFN with 14 leads a side, and its 52 pads keep the previous part's
pinout. This page derives the die from the pad ring, gives the lead of every pad, and states the
rules that the bonding check holds the placed database to.

Pad ring
--------

The ring uses the kit's I/O cells, each 80 um wide and 180 um deep, with 180 um corner cells. Every
pad carries a 70 um bond pad on its outer side, and a 70 um band for the seal ring lies outside
that, so the pad rows start 140 um inside the die edge and end 320 um inside it. Signal inputs use
sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA, and the supplies the kit's four supply pads.

The west edge has the most pads (19), so it sets the smallest die that the pads allow. Its pads
take 19 x 80 = 1,520 um, and each of the 18 gaps needs at least a 1 um I/O filler, because the
kit's supply pads break its rules where they abut another pad. That needs a row of 1,538 um and a
die of 1,538 + 2 x 320 = 2,178 um.

The core sets a larger die than that. It is square, 1,935.36 um on a side, the outline that the
specification fixes at RTL freeze, and it needs 35 um on each side for the core ring (a 5 um offset
and two 10 um rings 5 um apart) and its clearance to the pads. The die is therefore 1,935.36 + 2 x
355.2 = 2,645.76 um square and each row is 2,005.76 um long, which still leaves room for the west
edge's 1,538 um.

Each side spreads its pads at an even pitch on a whole micron, centred on the row, which leaves
the fillers between every pair of pads:

=====  ====  =========  ============
side   pads  pitch      bond pad gap
=====  ====  =========  ============
west   19    105 um     35 um
north  12    167 um     97 um
east   12    167 um     97 um
south  9     222 um     152 um
=====  ====  =========  ============

Package and rules
-----------------

The table assumes a 7 x 7 mm body with 0.4 mm lead pitch, the lead tips 3.1 mm from the centre
and the die centred on the exposed pad, which carries the die and is not bonded. Leads are
numbered anticlockwise in top view from the north end of the west side (1 to 14 west, 15 to 28
south, 29 to 42 east, 43 to 56 north).

Every wire runs from the centre of its bond pad to its lead tip and must meet three rules:

* it is at most 3.0 mm long;
* it leaves the lead at most 50 degrees off the lead's axis;
* taken anticlockwise round the die, the leads of the bonded pads also run anticlockwise, so no
  two wires cross.

These are the limits we design to, and the assembler's own rules replace them once the package
drawing is fixed.

The west edge has five pads more than its 14 leads. ADC_D[14] and ADC_D[15] bond to the two
westmost north leads and ADC_D[0] to ADC_D[2] to the three westmost south leads. Note that the
order rule fixes which goes where. ADC_D[15], the northmost west pad, must take lead 55 and
ADC_D[14] lead 56 (the westmost), and ADC_D[2] must take lead 15 and ADC_D[0] lead 17, otherwise
the two or three corner wires cross. The east and south sides each leave two leads unconnected,
at the ends of the east side and at the east end of the south side.

Bonding table
-------------

A lead marked ``-`` is not connected.

====  ==============  ===========
lead  pad             signal
====  ==============  ===========
1     pad_ADC_D_13    ADC_D[13]
2     pad_ADC_D_12    ADC_D[12]
3     pad_ADC_D_11    ADC_D[11]
4     pad_ADC_D_10    ADC_D[10]
5     pad_ADC_D_9     ADC_D[9]
6     pad_ADC_D_8     ADC_D[8]
7     pad_IOVDD_W     IOVDD
8     pad_ADC_CLK     ADC_CLK
9     pad_IOVSS_W     IOVSS
10    pad_ADC_D_7     ADC_D[7]
11    pad_ADC_D_6     ADC_D[6]
12    pad_ADC_D_5     ADC_D[5]
13    pad_ADC_D_4     ADC_D[4]
14    pad_ADC_D_3     ADC_D[3]
15    pad_ADC_D_2     ADC_D[2]
16    pad_ADC_D_1     ADC_D[1]
17    pad_ADC_D_0     ADC_D[0]
18    pad_VDD_S0      VDD
19    pad_VSS_S0      VSS
20    pad_RST_N       RST_N
21    pad_IOVSS_S     IOVSS
22    pad_CLK         CLK
23    pad_IOVDD_S     IOVDD
24    pad_PPS         PPS
25    pad_VDD_S1      VDD
26    pad_VSS_S1      VSS
27    -               -
28    -               -
29    -               -
30    pad_VDD_E0      VDD
31    pad_VSS_E0      VSS
32    pad_MOSI        MOSI
33    pad_CS_N        CS_N
34    pad_SCLK        SCLK
35    pad_VSS_E1      VSS
36    pad_VDD_E1      VDD
37    pad_IOVSS_E     IOVSS
38    pad_EPOCH       EPOCH
39    pad_IRQ         IRQ
40    pad_MISO        MISO
41    pad_IOVDD_E     IOVDD
42    -               -
43    pad_SCAN_OUT_3  SCAN_OUT[3]
44    pad_SCAN_OUT_2  SCAN_OUT[2]
45    pad_SCAN_OUT_1  SCAN_OUT[1]
46    pad_SCAN_OUT_0  SCAN_OUT[0]
47    pad_SCAN_EN     SCAN_EN
48    pad_IOVSS_N     IOVSS
49    pad_IOVDD_N     IOVDD
50    pad_TEST_MODE   TEST_MODE
51    pad_SCAN_IN_3   SCAN_IN[3]
52    pad_SCAN_IN_2   SCAN_IN[2]
53    pad_SCAN_IN_1   SCAN_IN[1]
54    pad_SCAN_IN_0   SCAN_IN[0]
55    pad_ADC_D_15    ADC_D[15]
56    pad_ADC_D_14    ADC_D[14]
====  ==============  ===========

Check
-----

``scripts/bonding/check_bonding.tcl`` reads this table and the bond pad positions from a database,
prints every wire with its length and angle, and ends with ``BONDING PASS`` or ``BONDING FAIL``
(exit status 1). It also fails on a pad that is bonded twice or not at all, and on a table line it
cannot read. ``make chip-bonding`` runs it on the placed chip.

On the placed chip (2,645.76 um die, flow of cabe51d) the longest wire is ADC_D[2] at 2,739 um,
and the largest angle is ADC_D[3] at 46.3 degrees. ``tests/cases/bonding_crossed.rst`` keeps a table with
ADC_D[15] on the westmost north lead, and the check must fail on it because the ADC_D[14] and
ADC_D[15] wires cross. ``make check-bonding-cases`` runs every such table and fails if the
check passes any of them.
