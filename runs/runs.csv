run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,source
first_synthesis,synth,16.9,0,,,,28469.7,RTL 5d69250 and uncommitted flow
first_placement,global_place,-325.9,-7777.4,-275.0,,,30820,RTL 5d69250 and uncommitted flow
first_placement,place,94.4,0,-275.0,58,,31111,RTL 5d69250 and uncommitted flow
