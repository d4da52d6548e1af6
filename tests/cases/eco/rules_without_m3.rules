Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 6
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.03
0 0.036 0 0.03
END DIST

Metal 1 UNDER
WIDTH Table 1 entries:  0.018

Metal 1 UNDER 2
DIST count 2 width 0.018
0.036 4e-05 2e-05 0.015
0.144 0 3.5e-05 0.015
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.018

Metal 2 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.015
0 0.036 0 0.015
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1
DIST count 3 width 0.018
0.036 5e-05 2.5e-05 0.0075
0.072 2.5e-05 3e-05 0.0075
0.144 0 4.5e-05 0.0075
END DIST

Metal 2 UNDER
WIDTH Table 1 entries:  0.018

Metal 2 UNDER 3
DIST count 2 width 0.018
0.036 4e-05 2e-05 0.0075
0.144 0 3.5e-05 0.0075
END DIST

Metal 4 RESOVER
WIDTH Table 1 entries:  0.024

Metal 4 RESOVER 0
DIST count 2 width 0.024
0 0 0 0.0075
0 0.036 0 0.0075
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.024

Metal 4 OVER 3
DIST count 3 width 0.024
0.036 5e-05 2.5e-05 0.00375
0.072 2.5e-05 3e-05 0.00375
0.144 0 4.5e-05 0.00375
END DIST

Metal 4 UNDER
WIDTH Table 1 entries:  0.024

Metal 4 UNDER 5
DIST count 2 width 0.024
0.036 4e-05 2e-05 0.00375
0.144 0 3.5e-05 0.00375
END DIST

Metal 5 RESOVER
WIDTH Table 1 entries:  0.024

Metal 5 RESOVER 0
DIST count 2 width 0.024
0 0 0 0.006
0 0.036 0 0.006
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 4
DIST count 3 width 0.024
0.036 5e-05 2.5e-05 0.003
0.072 2.5e-05 3e-05 0.003
0.144 0 4.5e-05 0.003
END DIST

Metal 5 UNDER
WIDTH Table 1 entries:  0.024

Metal 5 UNDER 6
DIST count 2 width 0.024
0.036 4e-05 2e-05 0.003
0.144 0 3.5e-05 0.003
END DIST

Metal 6 RESOVER
WIDTH Table 1 entries:  0.024

Metal 6 RESOVER 0
DIST count 2 width 0.024
0 0 0 0.005
0 0.036 0 0.005
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.024

Metal 6 OVER 5
DIST count 3 width 0.024
0.036 5e-05 2.5e-05 0.0025
0.072 2.5e-05 3e-05 0.0025
0.144 0 4.5e-05 0.0025
END DIST

Metal 6 UNDER
WIDTH Table 1 entries:  0.024

Metal 6 UNDER 7
DIST count 2 width 0.024
0.036 4e-05 2e-05 0.0025
0.144 0 3.5e-05 0.0025
END DIST

END DensityModel 0
