run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
synth-1,2026-12-21,c8939e0,synthesis,,,,,,21640,16 windows; every enable gated; 132034 cells; first-synthesis.rst
synth-2,2026-12-21,6efa9d0,synthesis,,,,,,20758,8 windows; enables of 8 bits or more gated; 128289 cells; first-synthesis.rst
place-1,2026-12-21,6efa9d0,detailed placement,-175.8,-13660.0,,,,25664,design-rule repair only; placement-timing.rst
place-2,2026-12-21,e50e856,detailed placement,-151.6,-998.9,,,,,setup repair at placement; repair used RVT cells; placement-timing.rst
place-3,2026-12-21,25e9b18,detailed placement,-198.2,-647.2,,,,25563,RVT barred; worst path RX queue count; placement-timing.rst
place-4,2026-12-21,667ed6d,detailed placement,-3.0,-3.0,,,,26354,RX and AHB paths rewritten; 131885 cells; placement-timing.rst
