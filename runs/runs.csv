run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_and_macro_area_um2,note
S1,synthesis,,,,,,1596754,first RTL landing: 38293 cells
P1,placement,-4.14,-9033.83,-0.55,0,,1802472,first RTL: scan_en and test_mode free (R03)
P2,placement (stopped),,,,,,,scan_en cut: 6711 unconstrained endpoints (R03)
P3,placement,-3.12,-1021.24,-0.56,,,1800817,first RTL: functional constraints; scan_en left unbuffered (R03)
F1,floorplan (stopped),,,,,,,oversize queue row stops the floorplan as intended (R02)
S2,synthesis,,,,,,1596768,second RTL landing: 38317 cells (R01)
P4,placement,-2.44,-728.70,-0.55,0,,1798678,second RTL: test pins freed for repair only (R03)
P4a,placement + repair_timing,-1.83,-336.69,,,,1799335,trial only; 588 s of repair (R04)
P5,placement,-2.44,-728.70,-0.55,0,,1798816,adopted flow; figures in R04
