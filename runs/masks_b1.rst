Written by scripts/gds_layers.py from ``stepping B (stepping_b/final/narok_irc.gds)`` (base) and ``stepping B1 (stepping_b1/final/narok_irc.gds)`` (change).

======  ===================  ============  ==============  ==============  ================  =======
Layer   Name                 Shapes, base  Shapes, change  XOR area (um2)  Labels differing  Result
======  ===================  ============  ==============  ==============  ================  =======
1/0     Activ.drawing        8494365       8494365         0.000000        0                 same
5/0     GatPoly.drawing      6246489       6246489         0.000000        0                 same
6/0     Cont.drawing         17369804      17369804        0.000000        0                 same
8/0     Metal1.drawing       13273798      13273819        0.000000        0                 changed
8/2     Metal1.pin           1952913       1952913         0.000000        0                 same
8/25    Metal1.text          1365845       1365845         0.000000        0                 same
8/29    Metal1.res           630           630             0.000000        0                 same
10/0    Metal2.drawing       6184153       6184327         93.795300       0                 changed
10/2    Metal2.pin           4767274       4767274         0.000000        0                 same
10/25   Metal2.text          3064786       3064786         0.000000        0                 same
10/29   Metal2.res           835884        835884          0.000000        0                 same
14/0    pSD.drawing          2208114       2208114         0.000000        0                 same
16/0    DigiBnd.drawing      560050        560050          0.000000        0                 same
19/0    Via1.drawing         5023461       5023482         1.892050        0                 changed
25/0    SRAM.drawing         480816        480816          0.000000        0                 same
29/0    Via2.drawing         2527863       2527964         5.928000        0                 changed
30/0    Metal3.drawing       2637276       2637542         269.634400      0                 changed
30/2    Metal3.pin           2291806       2291806         0.000000        0                 same
30/25   Metal3.text          1324462       1324462         0.000000        0                 same
30/29   Metal3.res           429312        429312          0.000000        0                 same
31/0    NWell.drawing        1529983       1529983         0.000000        0                 same
49/0    Via3.drawing         1416467       1416513         1.660600        0                 changed
50/0    Metal4.drawing       369958        370031          100.310000      0                 changed
50/2    Metal4.pin           2176          2176            0.000000        0                 same
50/25   Metal4.text          2176          2176            0.000000        0                 same
63/0    TEXT.drawing         5108426       5108426         0.000000        0                 same
66/0    Via4.drawing         261707        261707          0.000000        0                 same
67/0    Metal5.drawing       95191         95191           0.000000        0                 same
99/31   Recog.diode          470           470             0.000000        0                 same
125/0   TopVia1.drawing      23910         23910           0.000000        0                 same
126/0   TopMetal1.drawing    12085         12085           0.000000        0                 same
126/2   TopMetal1.pin        65            65              0.000000        0                 same
126/25  TopMetal1.text       2             2               0.000000        0                 same
189/4   prBoundary.boundary  529058        529058          0.000000        0                 same
======  ===================  ============  ==============  ==============  ================  =======

Layers allowed to differ: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 (a layer named alone stands for all its purposes).

Every other layer is the same in both files.
