# the fitted layer rc of the r10 database with M4 capacitance a fifth above its fit (1.54703E-01)
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 3.23151E-02 -capacitance 1.77607E-01
set_layer_rc -layer M3 -resistance 3.25481E-02 -capacitance 1.43801E-01
set_layer_rc -layer M4 -resistance 1.67950E-02 -capacitance 1.85644E-01
set_layer_rc -layer M5 -resistance 3.15395E-02 -capacitance 2.35596E-01
set_layer_rc -layer M6 -resistance 9.92962E-03 -capacitance 1.47521E-01
set_layer_rc -layer M7 -resistance 7.99391E-03 -capacitance 9.63026E-02
set_layer_rc -via V1 -resistance 5.63165E-04
set_layer_rc -via V2 -resistance 5.34831E-04
set_layer_rc -via V3 -resistance 5.63164E-04
set_layer_rc -via V4 -resistance 4.32882E-04
set_layer_rc -via V5 -resistance 4.55844E-04
set_layer_rc -via V6 -resistance 3.80146E-04
set_layer_rc -via V7 -resistance 8.20000E-03
set_layer_rc -via V8 -resistance 6.30000E-03
set_wire_rc -signal -resistance 2.19840E-02 -capacitance 1.55322E-01
set_wire_rc -clock -resistance 2.53722E-02 -capacitance 1.55178E-01
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
