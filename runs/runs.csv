run,outline,change,stage,wns_func_ns,tns_func_ns,hold_ns,wns_shift_ns,overflow,drc,cell_area_um2,utilization_pct,spine_pct,record
outline1,2280.72 x 1520.48,flow as first committed,place,0.781,0.000,0.365,16.677,n/a,n/a,591940,54.40,75.2,place-first-outline
outline1-dp,2280.72 x 1520.48,fences rebuilt by cone before legalization,place,1.403,0.000,0.365,15.403,n/a,n/a,594379,54.62,72.8,fence-membership
outline2,2382.72 x 1588.48,584 rows from the outline1 area,place,-1.738,-1.984,0.466,12.262,n/a,n/a,592282,42.50,53.7,fence-membership
outline2b,2382.72 x 1588.48,fences by place after global placement,place,1.408,0.000,0.351,17.181,n/a,n/a,599663,43.03,54.7,fence-membership
outline2c,2382.72 x 1588.48,nearest side of SRAM keep-outs and core edge,place,2.127,0.000,0.351,17.187,n/a,n/a,599172,42.99,54.6,fence-membership
outline3,2390.88 x 1593.92,586 rows from the outline2c area,place,1.973,0.000,0.444,17.160,n/a,n/a,600042,42.27,53.4,place-new-outline
ci,2390.88 x 1593.92,make ci from an empty build folder (169 s),place,1.973,0.000,0.444,17.160,n/a,n/a,600042,42.27,53.4,place-new-outline
