run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
top_synth_n4,satinwood_mimo,synth,-69.7,-3943.7,,,,29590,4445.0,N_TAPS = 4; tiles as black boxes; no wires; rho average of the correlation
top_place_n4,satinwood_mimo,8_detail_place,30.8,0.0,20.3,0,,43739,6423.2,tile view read; ideal clocks; slow corner; cut shares 46.8 to 72.5%
top_spine_52,satinwood_mimo,8_detail_place,31.1,0.0,21.0,0,,43525,6440.0,spine 51.84 um; worst cut share 56.9%; not adopted
top_column_regions,satinwood_mimo,5_global_place,-99.4,,,,,,,column regions for the spine's registers; detailed placement failed; not adopted
