# Written by scripts/throughput_sweep.py ('make throughput', 8 jobs) on the RTL of run 033 (commit bac1b1b); copied from build/throughput/sweep.csv.
width,height,phase,vx,vy,offset_px,within,figure,strip_starts,lost_cycles,start_loss,start_strip,middle_loss,middle_at,edge_loss,error
36,96,64,-256,-64,48.0,1,0.979592,1,48,33,1,0,,33,
36,96,64,-256,0,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-256,16,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-256,64,48.0,1,0.975445,1,58,56,1,0,,56,
36,96,64,-256,128,48.0,1,0.975445,1,58,56,1,0,,56,
36,96,64,-128,-64,24.0,1,0.995678,1,10,10,1,0,,10,
36,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-128,16,24.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-128,64,24.0,1,0.979176,1,49,47,1,0,,47,
36,96,64,-128,128,24.0,1,0.956811,1,104,102,1,0,,102,
36,96,64,0,-64,0.0,1,0.980843,1,45,45,1,0,,45,
36,96,64,0,0,0.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,0,16,0.0,1,0.980426,1,46,46,1,0,,46,
36,96,64,0,64,0.0,1,0.962406,1,90,45,1,0,,45,
36,96,64,0,128,0.0,1,0.964017,1,86,43,1,0,,43,
36,96,64,128,-64,24.0,1,0.964420,1,85,73,1,0,,73,
36,96,64,128,0,24.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,128,16,24.0,1,0.999133,1,2,2,2,0,,2,
36,96,64,128,64,24.0,1,0.969697,1,72,49,1,0,,49,
36,96,64,128,128,24.0,1,0.966443,1,80,49,1,0,,49,
36,96,64,256,-64,48.0,1,0.930533,1,172,111,1,0,,111,
36,96,64,256,0,48.0,1,0.913561,1,218,147,1,0,,147,
36,96,64,256,16,48.0,1,0.947758,1,127,70,1,0,,70,
36,96,64,256,64,48.0,1,0.948148,1,126,76,1,0,,76,
36,96,64,256,128,48.0,1,0.953642,1,112,64,1,0,,64,
36,96,128,-256,-64,32.0,1,0.980009,1,47,32,1,0,,32,
36,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,-256,64,32.0,1,0.960000,1,96,94,1,0,,94,
36,96,128,-256,128,32.0,1,0.950495,1,120,106,1,0,,106,
36,96,128,-128,-64,16.0,1,0.984615,1,36,19,1,0,,19,
36,96,128,-128,0,16.0,1,0.963211,1,88,86,2,0,,86,
36,96,128,-128,16,16.0,1,0.962808,1,89,75,2,0,,75,
36,96,128,-128,64,16.0,1,0.975445,1,58,56,1,0,,56,
36,96,128,-128,128,16.0,1,0.953642,1,112,105,1,0,,105,
36,96,128,0,-64,0.0,1,0.964017,1,86,43,1,0,,43,
36,96,128,0,0,0.0,1,0.980843,1,45,43,1,0,,43,
36,96,128,0,16,0.0,1,0.980426,1,46,46,1,0,,46,
36,96,128,0,64,0.0,1,0.964017,1,86,43,1,0,,43,
36,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,128,-64,16.0,1,0.975445,1,58,56,1,0,,56,
36,96,128,128,0,16.0,1,0.963211,1,88,86,2,0,,86,
36,96,128,128,16,16.0,1,0.999566,1,1,1,2,0,,1,
36,96,128,128,64,16.0,1,0.984615,1,36,19,1,0,,19,
36,96,128,128,128,16.0,1,0.984615,1,36,27,1,0,,27,
36,96,128,256,-64,32.0,1,0.960000,1,96,94,1,0,,94,
36,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,256,16,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,256,64,32.0,1,0.980009,1,47,32,1,0,,32,
36,96,128,256,128,32.0,1,0.974207,1,61,40,1,0,,40,
36,96,128,384,-64,48.0,1,0.921600,1,196,123,1,0,,123,
36,96,128,384,0,48.0,1,0.948148,1,126,69,1,0,,69,
36,96,128,384,16,48.0,1,0.948148,1,126,69,1,0,,69,
36,96,128,384,64,48.0,1,0.948538,1,125,71,1,0,,71,
36,96,128,384,128,48.0,1,0.952066,1,116,67,1,0,,67,
36,96,200,-128,-64,25.0,1,0.969697,1,72,49,1,0,,49,
36,96,200,-128,0,25.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,-128,16,25.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,-128,64,25.0,1,0.964017,1,86,74,1,0,,74,
36,96,200,-128,128,25.0,1,0.938111,1,152,110,1,0,,110,
36,96,200,0,-64,0.0,1,0.962406,1,90,45,1,0,,45,
36,96,200,0,0,0.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,0,16,0.0,1,0.979176,1,49,45,1,0,,45,
36,96,200,0,64,0.0,1,0.979592,1,48,46,1,0,,46,
36,96,200,0,128,0.0,1,0.980009,1,47,47,1,0,,47,
36,96,200,128,-64,25.0,1,0.941176,1,144,132,1,0,,132,
36,96,200,128,0,25.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,128,16,25.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,128,64,25.0,1,0.979592,1,48,46,1,0,,46,
36,96,200,128,128,25.0,1,0.980426,1,46,46,1,0,,46,
64,96,64,-256,-64,48.0,1,0.984379,1,65,41,1,0,,41,
64,96,64,-256,0,48.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-256,16,48.0,1,0.996594,1,14,14,1,0,,14,
64,96,64,-256,64,48.0,1,0.996594,1,14,14,1,0,,14,
64,96,64,-256,128,48.0,1,0.997079,1,12,12,1,0,,12,
64,96,64,-128,-64,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-128,16,24.0,1,0.998294,1,7,8,1,0,,8,
64,96,64,-128,64,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-128,128,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,128,-64,24.0,1,0.995141,1,20,20,1,0,,20,
64,96,64,128,0,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,128,16,24.0,1,0.999512,1,2,2,2,0,,2,
64,96,64,128,64,24.0,1,0.982726,1,72,49,1,0,,49,
64,96,64,128,128,24.0,1,0.980843,1,80,49,1,0,,49,
64,96,64,256,-64,48.0,1,0.994658,1,22,20,1,0,,20,
64,96,64,256,0,48.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,256,16,48.0,1,0.999512,1,2,2,2,0,,2,
64,96,64,256,64,48.0,1,0.984615,1,64,41,1,0,,41,
64,96,64,256,128,48.0,1,0.982726,1,72,41,1,0,,41,
64,96,128,-256,-64,32.0,1,0.988417,1,48,33,1,0,,33,
64,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-256,64,32.0,1,0.997808,1,9,8,1,0,,8,
64,96,128,-256,128,32.0,1,0.995383,1,19,18,1,0,,18,
64,96,128,-128,-64,16.0,1,0.991768,1,34,19,1,0,,19,
64,96,128,-128,0,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-128,16,16.0,1,0.995867,1,17,17,1,0,,17,
64,96,128,-128,64,16.0,1,0.997322,1,11,11,1,0,,11,
64,96,128,-128,128,16.0,1,0.993934,1,25,25,1,0,,25,
64,96,128,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,128,-64,16.0,1,0.997322,1,11,11,1,0,,11,
64,96,128,128,0,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,128,16,16.0,1,0.999512,1,2,2,2,0,,2,
64,96,128,128,64,16.0,1,0.991768,1,34,19,1,0,,19,
64,96,128,128,128,16.0,1,0.991288,1,36,27,1,0,,27,
64,96,128,256,-64,32.0,1,0.997808,1,9,8,1,0,,8,
64,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,256,16,32.0,1,0.999268,1,3,3,2,0,,3,
64,96,128,256,64,32.0,1,0.988417,1,48,33,1,0,,33,
64,96,128,256,128,32.0,1,0.984379,1,65,40,1,0,,40,
64,96,128,384,-64,48.0,1,0.998294,1,7,7,1,0,,7,
64,96,128,384,0,48.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,384,16,48.0,1,0.999512,1,2,2,2,0,,2,
64,96,128,384,64,48.0,1,0.988179,1,49,34,1,0,,34,
64,96,128,384,128,48.0,1,0.985800,1,59,34,1,0,,34,
64,96,200,-128,-64,25.0,1,0.982726,1,72,49,1,0,,49,
64,96,200,-128,0,25.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,-128,16,25.0,1,0.996836,1,13,14,1,0,,14,
64,96,200,-128,64,25.0,1,0.994899,1,21,21,1,0,,21,
64,96,200,-128,128,25.0,1,0.980608,1,81,55,1,0,,55,
64,96,200,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,128,-64,25.0,1,0.999512,1,2,2,1,0,,2,
64,96,200,128,0,25.0,1,0.991768,1,34,34,1,0,,34,
64,96,200,128,16,25.0,1,0.986513,1,56,29,2,0,,29,
64,96,200,128,64,25.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,128,128,25.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-256,-64,48.0,1,0.989946,1,65,41,1,0,,41,
100,96,64,-256,0,48.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-256,16,48.0,1,0.997973,1,13,13,1,0,,13,
100,96,64,-256,64,48.0,1,0.988570,1,74,72,1,0,,72,
100,96,64,-256,128,48.0,1,0.988570,1,74,72,1,0,,72,
100,96,64,-128,-64,24.0,1,0.997195,1,18,18,1,0,,18,
100,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-128,16,24.0,1,0.998907,1,7,8,1,0,,8,
100,96,64,-128,64,24.0,1,0.991479,1,55,53,1,0,,53,
100,96,64,-128,128,24.0,1,0.991787,1,53,51,1,0,,51,
100,96,64,0,-64,0.0,1,0.993018,1,45,45,1,0,,45,
100,96,64,0,0,0.0,1,0.993018,1,45,43,1,0,,43,
100,96,64,0,16,0.0,1,0.992864,1,46,46,1,0,,46,
100,96,64,0,64,0.0,1,0.986133,1,90,45,1,0,,45,
100,96,64,0,128,0.0,1,0.986741,1,86,43,1,0,,43,
100,96,64,128,-64,24.0,1,0.986893,1,85,73,1,0,,73,
100,96,64,128,0,24.0,1,0.993018,1,45,43,1,0,,43,
100,96,64,128,16,24.0,1,0.999531,1,3,3,2,0,,3,
100,96,64,128,64,24.0,1,0.988875,1,72,49,1,0,,49,
100,96,64,128,128,24.0,1,0.987654,1,80,49,1,0,,49,
100,96,64,256,-64,48.0,1,0.986893,1,85,73,1,0,,73,
100,96,64,256,0,48.0,1,0.984918,1,98,96,2,0,,96,
100,96,64,256,16,48.0,1,0.999531,1,3,3,2,0,,3,
100,96,64,256,64,48.0,1,0.988875,1,72,49,1,0,,49,
100,96,64,256,128,48.0,1,0.987654,1,80,49,1,0,,49,
100,96,128,-256,-64,32.0,1,0.992556,1,48,33,1,0,,33,
100,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,-256,16,32.0,1,0.999844,1,1,2,1,0,,2,
100,96,128,-256,64,32.0,1,0.990559,1,61,59,1,0,,59,
100,96,128,-256,128,32.0,1,0.986893,1,85,71,1,0,,71,
100,96,128,-128,-64,16.0,1,0.994716,1,34,19,1,0,,19,
100,96,128,-128,0,16.0,1,0.984918,1,98,96,2,0,,96,
100,96,128,-128,16,16.0,1,0.984918,1,98,103,1,0,,103,
100,96,128,-128,64,16.0,1,0.988570,1,74,72,1,0,,72,
100,96,128,-128,128,16.0,1,0.985373,1,95,88,1,0,,88,
100,96,128,0,-64,0.0,1,0.986741,1,86,43,1,0,,43,
100,96,128,0,0,0.0,1,0.993018,1,45,43,1,0,,43,
100,96,128,0,16,0.0,1,0.992864,1,46,46,1,0,,46,
100,96,128,0,64,0.0,1,0.986741,1,86,43,1,0,,43,
100,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,128,-64,16.0,1,0.988570,1,74,72,1,0,,72,
100,96,128,128,0,16.0,1,0.984918,1,98,96,2,0,,96,
100,96,128,128,16,16.0,1,0.999688,1,2,2,2,0,,2,
100,96,128,128,64,16.0,1,0.994716,1,34,19,1,0,,19,
100,96,128,128,128,16.0,1,0.994406,1,36,27,1,0,,27,
100,96,128,256,-64,32.0,1,0.990559,1,61,59,1,0,,59,
100,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,256,16,32.0,1,0.999688,1,2,2,2,0,,2,
100,96,128,256,64,32.0,1,0.992556,1,48,33,1,0,,33,
100,96,128,256,128,32.0,1,0.989946,1,65,40,1,0,,40,
100,96,128,384,-64,48.0,1,0.990559,1,61,59,1,0,,59,
100,96,128,384,0,48.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,384,16,48.0,1,0.999531,1,3,3,2,0,,3,
100,96,128,384,64,48.0,1,0.992402,1,49,34,1,0,,34,
100,96,128,384,128,48.0,1,0.989640,1,67,42,1,0,,42,
100,96,200,-128,-64,25.0,1,0.988875,1,72,49,1,0,,49,
100,96,200,-128,0,25.0,1,0.993018,1,45,43,1,0,,43,
100,96,200,-128,16,25.0,1,0.990252,1,63,61,1,0,,61,
100,96,200,-128,64,25.0,1,0.986741,1,86,74,1,0,,74,
100,96,200,-128,128,25.0,1,0.976801,1,152,110,1,0,,110,
100,96,200,0,-64,0.0,1,0.986133,1,90,45,1,0,,45,
100,96,200,0,0,0.0,1,0.993018,1,45,43,1,0,,43,
100,96,200,0,16,0.0,1,0.992402,1,49,45,1,0,,45,
100,96,200,0,64,0.0,1,0.992556,1,48,46,1,0,,46,
100,96,200,0,128,0.0,1,0.992710,1,47,47,1,0,,47,
100,96,200,128,-64,25.0,1,0.988722,1,73,61,1,0,,61,
100,96,200,128,0,25.0,1,0.991940,1,52,50,1,0,,50,
100,96,200,128,16,25.0,1,0.982952,1,111,80,1,0,,80,
100,96,200,128,64,25.0,1,0.992556,1,48,46,1,0,,46,
100,96,200,128,128,25.0,1,0.992864,1,46,46,1,0,,46,
256,96,64,-256,-64,48.0,1,0.996048,1,65,41,1,0,,41,
256,96,64,-256,0,48.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-256,16,48.0,1,0.999146,1,14,14,1,0,,14,
256,96,64,-256,64,48.0,1,0.999146,1,14,14,1,0,,14,
256,96,64,-256,128,48.0,1,0.999268,1,12,12,1,0,,12,
256,96,64,-128,-64,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-128,16,24.0,1,0.999573,1,7,8,1,0,,8,
256,96,64,-128,64,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-128,128,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,128,-64,24.0,1,0.998781,1,20,20,1,0,,20,
256,96,64,128,0,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,128,16,24.0,1,0.999878,1,2,2,2,0,,2,
256,96,64,128,64,24.0,1,0.995625,1,72,49,1,0,,49,
256,96,64,128,128,24.0,1,0.995141,1,80,49,1,0,,49,
256,96,64,256,-64,48.0,1,0.998659,1,22,20,1,0,,20,
256,96,64,256,0,48.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,256,16,48.0,1,0.999878,1,2,2,2,0,,2,
256,96,64,256,64,48.0,1,0.996109,1,64,41,1,0,,41,
256,96,64,256,128,48.0,1,0.995625,1,72,41,1,0,,41,
256,96,128,-256,-64,32.0,1,0.997079,1,48,33,1,0,,33,
256,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-256,64,32.0,1,0.999451,1,9,8,1,0,,8,
256,96,128,-256,128,32.0,1,0.998842,1,19,18,1,0,,18,
256,96,128,-128,-64,16.0,1,0.997929,1,34,19,1,0,,19,
256,96,128,-128,0,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-128,16,16.0,1,0.998963,1,17,17,1,0,,17,
256,96,128,-128,64,16.0,1,0.999329,1,11,11,1,0,,11,
256,96,128,-128,128,16.0,1,0.998476,1,25,25,1,0,,25,
256,96,128,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,128,-64,16.0,1,0.999329,1,11,11,1,0,,11,
256,96,128,128,0,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,128,16,16.0,1,0.999878,1,2,2,2,0,,2,
256,96,128,128,64,16.0,1,0.997929,1,34,19,1,0,,19,
256,96,128,128,128,16.0,1,0.997808,1,36,27,1,0,,27,
256,96,128,256,-64,32.0,1,0.999451,1,9,8,1,0,,8,
256,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,256,16,32.0,1,0.999817,1,3,3,2,0,,3,
256,96,128,256,64,32.0,1,0.997079,1,48,33,1,0,,33,
256,96,128,256,128,32.0,1,0.996048,1,65,40,1,0,,40,
256,96,128,384,-64,48.0,1,0.999573,1,7,7,1,0,,7,
256,96,128,384,0,48.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,384,16,48.0,1,0.999878,1,2,2,2,0,,2,
256,96,128,384,64,48.0,1,0.997018,1,49,34,1,0,,34,
256,96,128,384,128,48.0,1,0.996412,1,59,34,1,0,,34,
256,96,200,-128,-64,25.0,1,0.995625,1,72,49,1,0,,49,
256,96,200,-128,0,25.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,-128,16,25.0,1,0.999207,1,13,14,1,0,,14,
256,96,200,-128,64,25.0,1,0.998720,1,21,21,1,0,,21,
256,96,200,-128,128,25.0,1,0.995080,1,81,55,1,0,,55,
256,96,200,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,128,-64,25.0,1,0.999878,1,2,2,1,0,,2,
256,96,200,128,0,25.0,1,0.997929,1,34,34,1,0,,34,
256,96,200,128,16,25.0,1,0.996594,1,56,29,2,0,,29,
256,96,200,128,64,25.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,128,128,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-256,-64,48.0,1,0.999736,1,65,41,1,0,,41,
3840,96,64,-256,0,48.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-256,16,48.0,1,0.999943,1,14,14,1,0,,14,
3840,96,64,-256,64,48.0,1,0.999943,1,14,14,1,0,,14,
3840,96,64,-256,128,48.0,1,0.999951,1,12,12,1,0,,12,
3840,96,64,-128,-64,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-128,16,24.0,1,0.999972,1,7,8,1,0,,8,
3840,96,64,-128,64,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-128,128,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,128,-64,24.0,1,0.999919,1,20,20,1,0,,20,
3840,96,64,128,0,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,128,16,24.0,1,0.999992,1,2,2,2,0,,2,
3840,96,64,128,64,24.0,1,0.999707,1,72,49,1,0,,49,
3840,96,64,128,128,24.0,1,0.999675,1,80,49,1,0,,49,
3840,96,64,256,-64,48.0,1,0.999910,1,22,20,1,0,,20,
3840,96,64,256,0,48.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,256,16,48.0,1,0.999992,1,2,2,2,0,,2,
3840,96,64,256,64,48.0,1,0.999740,1,64,41,1,0,,41,
3840,96,64,256,128,48.0,1,0.999707,1,72,41,1,0,,41,
3840,96,128,-256,-64,32.0,1,0.999805,1,48,33,1,0,,33,
3840,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-256,64,32.0,1,0.999963,1,9,8,1,0,,8,
3840,96,128,-256,128,32.0,1,0.999923,1,19,18,1,0,,18,
3840,96,128,-128,-64,16.0,1,0.999862,1,34,19,1,0,,19,
3840,96,128,-128,0,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-128,16,16.0,1,0.999931,1,17,17,1,0,,17,
3840,96,128,-128,64,16.0,1,0.999955,1,11,11,1,0,,11,
3840,96,128,-128,128,16.0,1,0.999898,1,25,25,1,0,,25,
3840,96,128,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,128,-64,16.0,1,0.999955,1,11,11,1,0,,11,
3840,96,128,128,0,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,128,16,16.0,1,0.999992,1,2,2,2,0,,2,
3840,96,128,128,64,16.0,1,0.999862,1,34,19,1,0,,19,
3840,96,128,128,128,16.0,1,0.999854,1,36,27,1,0,,27,
3840,96,128,256,-64,32.0,1,0.999963,1,9,8,1,0,,8,
3840,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,256,16,32.0,1,0.999988,1,3,3,2,0,,3,
3840,96,128,256,64,32.0,1,0.999805,1,48,33,1,0,,33,
3840,96,128,256,128,32.0,1,0.999736,1,65,40,1,0,,40,
3840,96,128,384,-64,48.0,1,0.999972,1,7,7,1,0,,7,
3840,96,128,384,0,48.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,384,16,48.0,1,0.999992,1,2,2,2,0,,2,
3840,96,128,384,64,48.0,1,0.999801,1,49,34,1,0,,34,
3840,96,128,384,128,48.0,1,0.999760,1,59,34,1,0,,34,
3840,96,200,-128,-64,25.0,1,0.999707,1,72,49,1,0,,49,
3840,96,200,-128,0,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,-128,16,25.0,1,0.999947,1,13,14,1,0,,14,
3840,96,200,-128,64,25.0,1,0.999915,1,21,21,1,0,,21,
3840,96,200,-128,128,25.0,1,0.999671,1,81,55,1,0,,55,
3840,96,200,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,128,-64,25.0,1,0.999992,1,2,2,1,0,,2,
3840,96,200,128,0,25.0,1,0.999862,1,34,34,1,0,,34,
3840,96,200,128,16,25.0,1,0.999772,1,56,29,2,0,,29,
3840,96,200,128,64,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,128,128,25.0,1,1.000000,1,0,0,1,0,,0,
