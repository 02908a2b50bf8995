Written by scripts/gds_layers.py from ``stepping A (final/narok_irc.gds)`` (base) and ``stepping A1 (stepping_a1/final/narok_irc.gds)`` (change).

======  ===================  ============  ==============  ==============  ================  =======
Layer   Name                 Shapes, base  Shapes, change  XOR area (um2)  Labels differing  Result
======  ===================  ============  ==============  ==============  ================  =======
1/0     Activ.drawing        8496228       8496228         0.000000        0                 same
5/0     GatPoly.drawing      6246269       6246269         0.000000        0                 same
6/0     Cont.drawing         17364232      17364232        0.000000        0                 same
8/0     Metal1.drawing       13271371      13271392        0.000000        0                 changed
8/2     Metal1.pin           1952652       1952652         0.000000        0                 same
8/25    Metal1.text          1365847       1365847         0.000000        0                 same
8/29    Metal1.res           630           630             0.000000        0                 same
10/0    Metal2.drawing       6178380       6178561         103.931425      0                 changed
10/2    Metal2.pin           4767274       4767274         0.000000        0                 same
10/25   Metal2.text          3064786       3064786         0.000000        0                 same
10/29   Metal2.res           835884        835884          0.000000        0                 same
14/0    pSD.drawing          2209876       2209876         0.000000        0                 same
16/0    DigiBnd.drawing      560050        560050          0.000000        0                 same
19/0    Via1.drawing         5021634       5021655         1.945900        0                 changed
25/0    SRAM.drawing         480816        480816          0.000000        0                 same
29/0    Via2.drawing         2526087       2526187         5.690500        0                 changed
30/0    Metal3.drawing       2633767       2634017         266.289400      0                 changed
30/2    Metal3.pin           2291806       2291806         0.000000        0                 same
30/25   Metal3.text          1324462       1324462         0.000000        0                 same
30/29   Metal3.res           429312        429312          0.000000        0                 same
31/0    NWell.drawing        1530901       1530901         0.000000        0                 same
49/0    Via3.drawing         1416237       1416283         1.660600        0                 changed
50/0    Metal4.drawing       370471        370545          94.229800       0                 changed
50/2    Metal4.pin           2176          2176            0.000000        0                 same
50/25   Metal4.text          2176          2176            0.000000        0                 same
63/0    TEXT.drawing         5108432       5108432         0.000000        0                 same
66/0    Via4.drawing         261951        261953          0.072200        0                 changed
67/0    Metal5.drawing       96223         96226           0.634000        0                 changed
99/31   Recog.diode          476           476             0.000000        0                 same
125/0   TopVia1.drawing      23910         23910           0.000000        0                 same
126/0   TopMetal1.drawing    12085         12085           0.000000        0                 same
126/2   TopMetal1.pin        65            65              0.000000        0                 same
126/25  TopMetal1.text       2             2               0.000000        0                 same
189/4   prBoundary.boundary  529972        529972          0.000000        0                 same
======  ===================  ============  ==============  ==============  ================  =======

Layers allowed to differ: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 (a layer named alone stands for all its purposes).

Every other layer is the same in both files.
