run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cells,note
001,6c1d064,mrr_slice,synthesis,,,,,,,14031,FANOUT 8
001,6c1d064,mrr_top,synthesis,,,,,,,10991,slice as a black box
001,6c1d064,mrr_slice,place,80.5,0.0,-33.5,,,12013.8,15256,ideal clock; 80.0 x 150.1 um core
001,6c1d064,mrr_top,place,21.1,0.0,-28.5,,,76601.9,13632,ideal clock; die 1.63:1
002,1a6c3f4,mrr_slice,place,98.0,0.0,-32.8,,,11295.1,15532,ideal clock; 82.2 x 137.4 um core
002,1a6c3f4,mrr_top,place,60.6,0.0,-17.5,,,70938.6,13760,ideal clock; die 1.84:1
003,df3c935,mrr_slice,place,98.0,0.0,-32.8,,,11295.1,15532,admit loop +99.1 ps (plain RTL of df3c935)
003,8089108,mrr_slice,place,90.3,0.0,-33.3,,,11295.1,15937,admit loop +124.2 ps
