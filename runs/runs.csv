run,commit,tables,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
001-size,a9c5065,5,synthesis,,,,,,37813,13989,,synthesized cells with macros; area includes macros
001-size,a9c5065,6,synthesis,,,,,,42326,16003,,synthesized cells with macros; area includes macros
001-size,a9c5065,7,synthesis,,,,,,46833,18011,,nearest 48000; NUM_TABLES set to 7
002-place,a9c5065,6,detailed placement,58.7,0,20.0,,,48453,7219,54.8,SS setup and FF hold with ideal clocks
003-place,d080bd6,7,detailed placement,79.1,0,19.9,,,53763,8007,54.8,SS setup and FF hold with ideal clocks; SS hold 42.2 ps
005-ir-estimate,d080bd6,7,detailed placement,,,,,,53763,8007,54.8,static IR estimate 4.69% worst (VSS at the queue macros); table field 1.52% at a 50 um feed pitch
