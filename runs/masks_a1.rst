Written by scripts/gds_layers.py from ``stepping A (final/narok_irc.gds)`` (base) and ``stepping A1 (stepping_a1/final/narok_irc.gds)`` (change).

======  ===================  ============  ==============  ==============  ================  =======
Layer   Name                 Shapes, base  Shapes, change  XOR area (um2)  Labels differing  Result
======  ===================  ============  ==============  ==============  ================  =======
1/0     Activ.drawing        8495844       8495844         0.000000        0                 same
5/0     GatPoly.drawing      6246364       6246364         0.000000        0                 same
6/0     Cont.drawing         17366249      17366249        0.000000        0                 same
8/0     Metal1.drawing       13272874      13272895        0.000000        0                 changed
8/2     Metal1.pin           1953306       1953306         0.000000        0                 same
8/25    Metal1.text          1366252       1366252         0.000000        0                 same
8/29    Metal1.res           630           630             0.000000        0                 same
10/0    Metal2.drawing       6180580       6180754         93.375300       0                 changed
10/2    Metal2.pin           4767274       4767274         0.000000        0                 same
10/25   Metal2.text          3064786       3064786         0.000000        0                 same
10/29   Metal2.res           835884        835884          0.000000        0                 same
14/0    pSD.drawing          2209396       2209396         0.000000        0                 same
16/0    DigiBnd.drawing      560050        560050          0.000000        0                 same
19/0    Via1.drawing         5022564       5022585         1.892050        0                 changed
25/0    SRAM.drawing         480816        480816          0.000000        0                 same
29/0    Via2.drawing         2526780       2526881         5.928000        0                 changed
30/0    Metal3.drawing       2634416       2634682         269.634400      0                 changed
30/2    Metal3.pin           2291806       2291806         0.000000        0                 same
30/25   Metal3.text          1324462       1324462         0.000000        0                 same
30/29   Metal3.res           429312        429312          0.000000        0                 same
31/0    NWell.drawing        1530629       1530629         0.000000        0                 same
49/0    Via3.drawing         1415834       1415880         1.660600        0                 changed
50/0    Metal4.drawing       368109        368184          100.826000      0                 changed
50/2    Metal4.pin           2176          2176            0.000000        0                 same
50/25   Metal4.text          2176          2176            0.000000        0                 same
63/0    TEXT.drawing         5108426       5108426         0.000000        0                 same
66/0    Via4.drawing         261197        261197          0.000000        0                 same
67/0    Metal5.drawing       94132         94132           0.000000        0                 same
99/31   Recog.diode          470           470             0.000000        0                 same
125/0   TopVia1.drawing      23910         23910           0.000000        0                 same
126/0   TopMetal1.drawing    12085         12085           0.000000        0                 same
126/2   TopMetal1.pin        65            65              0.000000        0                 same
126/25  TopMetal1.text       2             2               0.000000        0                 same
189/4   prBoundary.boundary  529710        529710          0.000000        0                 same
======  ===================  ============  ==============  ==============  ================  =======

Layers allowed to differ: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 (a layer named alone stands for all its purposes).

Every other layer is the same in both files.
