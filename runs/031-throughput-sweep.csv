# Written by scripts/throughput_sweep.py ('make throughput') on the RTL of run 031 (commit 03f4d34); copied from build/throughput/sweep.csv.
width,height,phase,vx,vy,offset_px,within,figure,lost_cycles,error
36,96,64,-256,-64,48.0,1,0.979592,48,
36,96,64,-256,0,48.0,1,1.000000,0,
36,96,64,-256,16,48.0,1,1.000000,0,
36,96,64,-256,64,48.0,1,0.975445,58,
36,96,64,-256,128,48.0,1,0.975445,58,
36,96,64,-128,-64,24.0,1,0.995678,10,
36,96,64,-128,0,24.0,1,1.000000,0,
36,96,64,-128,16,24.0,1,1.000000,0,
36,96,64,-128,64,24.0,1,0.979176,49,
36,96,64,-128,128,24.0,1,0.956811,104,
36,96,64,0,-64,0.0,1,0.980843,45,
36,96,64,0,0,0.0,1,0.980843,45,
36,96,64,0,16,0.0,1,0.980426,46,
36,96,64,0,64,0.0,1,0.962406,90,
36,96,64,0,128,0.0,1,0.964017,86,
36,96,64,128,-64,24.0,1,0.964420,85,
36,96,64,128,0,24.0,1,0.980843,45,
36,96,64,128,16,24.0,1,0.999133,2,
36,96,64,128,64,24.0,1,0.969289,73,
36,96,64,128,128,24.0,1,0.966443,80,
36,96,64,256,-64,48.0,1,0.930533,172,
36,96,64,256,0,48.0,1,0.913561,218,
36,96,64,256,16,48.0,1,0.947758,127,
36,96,64,256,64,48.0,1,0.947368,128,
36,96,64,256,128,48.0,1,0.953248,113,
36,96,128,-256,-64,32.0,1,0.980009,47,
36,96,128,-256,0,32.0,1,1.000000,0,
36,96,128,-256,16,32.0,1,1.000000,0,
36,96,128,-256,64,32.0,1,0.960000,96,
36,96,128,-256,128,32.0,1,0.950495,120,
36,96,128,-128,-64,16.0,1,0.984195,37,
36,96,128,-128,0,16.0,1,0.963211,88,
36,96,128,-128,16,16.0,1,0.962808,89,
36,96,128,-128,64,16.0,1,0.975445,58,
36,96,128,-128,128,16.0,1,0.953642,112,
36,96,128,0,-64,0.0,1,0.964017,86,
36,96,128,0,0,0.0,1,0.980843,45,
36,96,128,0,16,0.0,1,0.980426,46,
36,96,128,0,64,0.0,1,0.964017,86,
36,96,128,0,128,0.0,1,1.000000,0,
36,96,128,128,-64,16.0,1,0.975445,58,
36,96,128,128,0,16.0,1,0.963211,88,
36,96,128,128,16,16.0,1,0.999566,1,
36,96,128,128,64,16.0,1,0.984195,37,
36,96,128,128,128,16.0,1,0.984195,37,
36,96,128,256,-64,32.0,1,0.960000,96,
36,96,128,256,0,32.0,1,1.000000,0,
36,96,128,256,16,32.0,1,1.000000,0,
36,96,128,256,64,32.0,1,0.980009,47,
36,96,128,256,128,32.0,1,0.974207,61,
36,96,128,384,-64,48.0,1,0.921600,196,
36,96,128,384,0,48.0,1,0.948148,126,
36,96,128,384,16,48.0,1,0.948148,126,
36,96,128,384,64,48.0,1,0.948538,125,
36,96,128,384,128,48.0,1,0.952066,116,
36,96,200,-128,-64,25.0,1,0.969289,73,
36,96,200,-128,0,25.0,1,0.980843,45,
36,96,200,-128,16,25.0,1,0.980843,45,
36,96,200,-128,64,25.0,1,0.964017,86,
36,96,200,-128,128,25.0,1,0.938111,152,
36,96,200,0,-64,0.0,1,0.962406,90,
36,96,200,0,0,0.0,1,0.980843,45,
36,96,200,0,16,0.0,1,0.979176,49,
36,96,200,0,64,0.0,1,0.979592,48,
36,96,200,0,128,0.0,1,0.980009,47,
36,96,200,128,-64,25.0,1,0.941176,144,
36,96,200,128,0,25.0,1,0.980843,45,
36,96,200,128,16,25.0,1,0.980843,45,
36,96,200,128,64,25.0,1,0.979592,48,
36,96,200,128,128,25.0,1,0.980426,46,
64,96,64,-256,-64,48.0,1,0.984142,66,
64,96,64,-256,0,48.0,1,1.000000,0,
64,96,64,-256,16,48.0,1,0.996594,14,
64,96,64,-256,64,48.0,1,0.996594,14,
64,96,64,-256,128,48.0,1,0.997079,12,
64,96,64,-128,-64,24.0,1,1.000000,0,
64,96,64,-128,0,24.0,1,1.000000,0,
64,96,64,-128,16,24.0,1,0.998294,7,
64,96,64,-128,64,24.0,1,1.000000,0,
64,96,64,-128,128,24.0,1,1.000000,0,
64,96,64,0,-64,0.0,1,1.000000,0,
64,96,64,0,0,0.0,1,1.000000,0,
64,96,64,0,16,0.0,1,1.000000,0,
64,96,64,0,64,0.0,1,1.000000,0,
64,96,64,0,128,0.0,1,1.000000,0,
64,96,64,128,-64,24.0,1,0.995141,20,
64,96,64,128,0,24.0,1,1.000000,0,
64,96,64,128,16,24.0,1,0.999512,2,
64,96,64,128,64,24.0,1,0.982490,73,
64,96,64,128,128,24.0,1,0.980843,80,
64,96,64,256,-64,48.0,1,0.994416,23,
64,96,64,256,0,48.0,1,1.000000,0,
64,96,64,256,16,48.0,1,0.999512,2,
64,96,64,256,64,48.0,1,0.982490,73,
64,96,64,256,128,48.0,1,0.982726,72,
64,96,128,-256,-64,32.0,1,0.988179,49,
64,96,128,-256,0,32.0,1,1.000000,0,
64,96,128,-256,16,32.0,1,1.000000,0,
64,96,128,-256,64,32.0,1,0.997808,9,
64,96,128,-256,128,32.0,1,0.995383,19,
64,96,128,-128,-64,16.0,1,0.991768,34,
64,96,128,-128,0,16.0,1,1.000000,0,
64,96,128,-128,16,16.0,1,0.995867,17,
64,96,128,-128,64,16.0,1,0.997322,11,
64,96,128,-128,128,16.0,1,0.993934,25,
64,96,128,0,-64,0.0,1,1.000000,0,
64,96,128,0,0,0.0,1,1.000000,0,
64,96,128,0,16,0.0,1,1.000000,0,
64,96,128,0,64,0.0,1,1.000000,0,
64,96,128,0,128,0.0,1,1.000000,0,
64,96,128,128,-64,16.0,1,0.997322,11,
64,96,128,128,0,16.0,1,1.000000,0,
64,96,128,128,16,16.0,1,0.999512,2,
64,96,128,128,64,16.0,1,0.991768,34,
64,96,128,128,128,16.0,1,0.991048,37,
64,96,128,256,-64,32.0,1,0.997808,9,
64,96,128,256,0,32.0,1,1.000000,0,
64,96,128,256,16,32.0,1,0.999268,3,
64,96,128,256,64,32.0,1,0.988179,49,
64,96,128,256,128,32.0,1,0.984142,66,
64,96,128,384,-64,48.0,1,0.998294,7,
64,96,128,384,0,48.0,1,1.000000,0,
64,96,128,384,16,48.0,1,0.999512,2,
64,96,128,384,64,48.0,1,0.988179,49,
64,96,128,384,128,48.0,1,0.985326,61,
64,96,200,-128,-64,25.0,1,0.982490,73,
64,96,200,-128,0,25.0,1,1.000000,0,
64,96,200,-128,16,25.0,1,0.996836,13,
64,96,200,-128,64,25.0,1,0.994899,21,
64,96,200,-128,128,25.0,1,0.980608,81,
64,96,200,0,-64,0.0,1,1.000000,0,
64,96,200,0,0,0.0,1,1.000000,0,
64,96,200,0,16,0.0,1,1.000000,0,
64,96,200,0,64,0.0,1,1.000000,0,
64,96,200,0,128,0.0,1,1.000000,0,
64,96,200,128,-64,25.0,1,0.999512,2,
64,96,200,128,0,25.0,1,0.991768,34,
64,96,200,128,16,25.0,1,0.986513,56,
64,96,200,128,64,25.0,1,1.000000,0,
64,96,200,128,128,25.0,1,1.000000,0,
100,96,64,-256,-64,48.0,1,0.989793,66,
100,96,64,-256,0,48.0,1,1.000000,0,
100,96,64,-256,16,48.0,1,0.997973,13,
100,96,64,-256,64,48.0,1,0.988570,74,
100,96,64,-256,128,48.0,1,0.988570,74,
100,96,64,-128,-64,24.0,1,0.997195,18,
100,96,64,-128,0,24.0,1,1.000000,0,
100,96,64,-128,16,24.0,1,0.998907,7,
100,96,64,-128,64,24.0,1,0.991479,55,
100,96,64,-128,128,24.0,1,0.991787,53,
100,96,64,0,-64,0.0,1,0.993018,45,
100,96,64,0,0,0.0,1,0.993018,45,
100,96,64,0,16,0.0,1,0.992864,46,
100,96,64,0,64,0.0,1,0.986133,90,
100,96,64,0,128,0.0,1,0.986741,86,
100,96,64,128,-64,24.0,1,0.986893,85,
100,96,64,128,0,24.0,1,0.993018,45,
100,96,64,128,16,24.0,1,0.999531,3,
100,96,64,128,64,24.0,1,0.988722,73,
100,96,64,128,128,24.0,1,0.987654,80,
100,96,64,256,-64,48.0,1,0.986893,85,
100,96,64,256,0,48.0,1,0.984918,98,
100,96,64,256,16,48.0,1,0.999531,3,
100,96,64,256,64,48.0,1,0.988722,73,
100,96,64,256,128,48.0,1,0.987654,80,
100,96,128,-256,-64,32.0,1,0.992402,49,
100,96,128,-256,0,32.0,1,1.000000,0,
100,96,128,-256,16,32.0,1,0.999844,1,
100,96,128,-256,64,32.0,1,0.990559,61,
100,96,128,-256,128,32.0,1,0.986893,85,
100,96,128,-128,-64,16.0,1,0.994716,34,
100,96,128,-128,0,16.0,1,0.984918,98,
100,96,128,-128,16,16.0,1,0.984918,98,
100,96,128,-128,64,16.0,1,0.988570,74,
100,96,128,-128,128,16.0,1,0.985373,95,
100,96,128,0,-64,0.0,1,0.986741,86,
100,96,128,0,0,0.0,1,0.993018,45,
100,96,128,0,16,0.0,1,0.992864,46,
100,96,128,0,64,0.0,1,0.986741,86,
100,96,128,0,128,0.0,1,1.000000,0,
100,96,128,128,-64,16.0,1,0.988570,74,
100,96,128,128,0,16.0,1,0.984918,98,
100,96,128,128,16,16.0,1,0.999688,2,
100,96,128,128,64,16.0,1,0.994716,34,
100,96,128,128,128,16.0,1,0.994252,37,
100,96,128,256,-64,32.0,1,0.990559,61,
100,96,128,256,0,32.0,1,1.000000,0,
100,96,128,256,16,32.0,1,0.999688,2,
100,96,128,256,64,32.0,1,0.992402,49,
100,96,128,256,128,32.0,1,0.989793,66,
100,96,128,384,-64,48.0,1,0.990559,61,
100,96,128,384,0,48.0,1,1.000000,0,
100,96,128,384,16,48.0,1,0.999531,3,
100,96,128,384,64,48.0,1,0.992402,49,
100,96,128,384,128,48.0,1,0.989334,69,
100,96,200,-128,-64,25.0,1,0.988722,73,
100,96,200,-128,0,25.0,1,0.993018,45,
100,96,200,-128,16,25.0,1,0.990252,63,
100,96,200,-128,64,25.0,1,0.986741,86,
100,96,200,-128,128,25.0,1,0.976801,152,
100,96,200,0,-64,0.0,1,0.986133,90,
100,96,200,0,0,0.0,1,0.993018,45,
100,96,200,0,16,0.0,1,0.992402,49,
100,96,200,0,64,0.0,1,0.992556,48,
100,96,200,0,128,0.0,1,0.992710,47,
100,96,200,128,-64,25.0,1,0.988722,73,
100,96,200,128,0,25.0,1,0.991940,52,
100,96,200,128,16,25.0,1,0.982952,111,
100,96,200,128,64,25.0,1,0.992556,48,
100,96,200,128,128,25.0,1,0.992864,46,
256,96,64,-256,-64,48.0,1,0.995988,66,
256,96,64,-256,0,48.0,1,1.000000,0,
256,96,64,-256,16,48.0,1,0.999146,14,
256,96,64,-256,64,48.0,1,0.999146,14,
256,96,64,-256,128,48.0,1,0.999268,12,
256,96,64,-128,-64,24.0,1,1.000000,0,
256,96,64,-128,0,24.0,1,1.000000,0,
256,96,64,-128,16,24.0,1,0.999573,7,
256,96,64,-128,64,24.0,1,1.000000,0,
256,96,64,-128,128,24.0,1,1.000000,0,
256,96,64,0,-64,0.0,1,1.000000,0,
256,96,64,0,0,0.0,1,1.000000,0,
256,96,64,0,16,0.0,1,1.000000,0,
256,96,64,0,64,0.0,1,1.000000,0,
256,96,64,0,128,0.0,1,1.000000,0,
256,96,64,128,-64,24.0,1,0.998781,20,
256,96,64,128,0,24.0,1,1.000000,0,
256,96,64,128,16,24.0,1,0.999878,2,
256,96,64,128,64,24.0,1,0.995564,73,
256,96,64,128,128,24.0,1,0.995141,80,
256,96,64,256,-64,48.0,1,0.998598,23,
256,96,64,256,0,48.0,1,1.000000,0,
256,96,64,256,16,48.0,1,0.999878,2,
256,96,64,256,64,48.0,1,0.995564,73,
256,96,64,256,128,48.0,1,0.995625,72,
256,96,128,-256,-64,32.0,1,0.997018,49,
256,96,128,-256,0,32.0,1,1.000000,0,
256,96,128,-256,16,32.0,1,1.000000,0,
256,96,128,-256,64,32.0,1,0.999451,9,
256,96,128,-256,128,32.0,1,0.998842,19,
256,96,128,-128,-64,16.0,1,0.997929,34,
256,96,128,-128,0,16.0,1,1.000000,0,
256,96,128,-128,16,16.0,1,0.998963,17,
256,96,128,-128,64,16.0,1,0.999329,11,
256,96,128,-128,128,16.0,1,0.998476,25,
256,96,128,0,-64,0.0,1,1.000000,0,
256,96,128,0,0,0.0,1,1.000000,0,
256,96,128,0,16,0.0,1,1.000000,0,
256,96,128,0,64,0.0,1,1.000000,0,
256,96,128,0,128,0.0,1,1.000000,0,
256,96,128,128,-64,16.0,1,0.999329,11,
256,96,128,128,0,16.0,1,1.000000,0,
256,96,128,128,16,16.0,1,0.999878,2,
256,96,128,128,64,16.0,1,0.997929,34,
256,96,128,128,128,16.0,1,0.997747,37,
256,96,128,256,-64,32.0,1,0.999451,9,
256,96,128,256,0,32.0,1,1.000000,0,
256,96,128,256,16,32.0,1,0.999817,3,
256,96,128,256,64,32.0,1,0.997018,49,
256,96,128,256,128,32.0,1,0.995988,66,
256,96,128,384,-64,48.0,1,0.999573,7,
256,96,128,384,0,48.0,1,1.000000,0,
256,96,128,384,16,48.0,1,0.999878,2,
256,96,128,384,64,48.0,1,0.997018,49,
256,96,128,384,128,48.0,1,0.996291,61,
256,96,200,-128,-64,25.0,1,0.995564,73,
256,96,200,-128,0,25.0,1,1.000000,0,
256,96,200,-128,16,25.0,1,0.999207,13,
256,96,200,-128,64,25.0,1,0.998720,21,
256,96,200,-128,128,25.0,1,0.995080,81,
256,96,200,0,-64,0.0,1,1.000000,0,
256,96,200,0,0,0.0,1,1.000000,0,
256,96,200,0,16,0.0,1,1.000000,0,
256,96,200,0,64,0.0,1,1.000000,0,
256,96,200,0,128,0.0,1,1.000000,0,
256,96,200,128,-64,25.0,1,0.999878,2,
256,96,200,128,0,25.0,1,0.997929,34,
256,96,200,128,16,25.0,1,0.996594,56,
256,96,200,128,64,25.0,1,1.000000,0,
256,96,200,128,128,25.0,1,1.000000,0,
3840,96,64,-256,-64,48.0,1,0.999732,66,
3840,96,64,-256,0,48.0,1,1.000000,0,
3840,96,64,-256,16,48.0,1,0.999943,14,
3840,96,64,-256,64,48.0,1,0.999943,14,
3840,96,64,-256,128,48.0,1,0.999951,12,
3840,96,64,-128,-64,24.0,1,1.000000,0,
3840,96,64,-128,0,24.0,1,1.000000,0,
3840,96,64,-128,16,24.0,1,0.999972,7,
3840,96,64,-128,64,24.0,1,1.000000,0,
3840,96,64,-128,128,24.0,1,1.000000,0,
3840,96,64,0,-64,0.0,1,1.000000,0,
3840,96,64,0,0,0.0,1,1.000000,0,
3840,96,64,0,16,0.0,1,1.000000,0,
3840,96,64,0,64,0.0,1,1.000000,0,
3840,96,64,0,128,0.0,1,1.000000,0,
3840,96,64,128,-64,24.0,1,0.999919,20,
3840,96,64,128,0,24.0,1,1.000000,0,
3840,96,64,128,16,24.0,1,0.999992,2,
3840,96,64,128,64,24.0,1,0.999703,73,
3840,96,64,128,128,24.0,1,0.999675,80,
3840,96,64,256,-64,48.0,1,0.999906,23,
3840,96,64,256,0,48.0,1,1.000000,0,
3840,96,64,256,16,48.0,1,0.999992,2,
3840,96,64,256,64,48.0,1,0.999703,73,
3840,96,64,256,128,48.0,1,0.999707,72,
3840,96,128,-256,-64,32.0,1,0.999801,49,
3840,96,128,-256,0,32.0,1,1.000000,0,
3840,96,128,-256,16,32.0,1,1.000000,0,
3840,96,128,-256,64,32.0,1,0.999963,9,
3840,96,128,-256,128,32.0,1,0.999923,19,
3840,96,128,-128,-64,16.0,1,0.999862,34,
3840,96,128,-128,0,16.0,1,1.000000,0,
3840,96,128,-128,16,16.0,1,0.999931,17,
3840,96,128,-128,64,16.0,1,0.999955,11,
3840,96,128,-128,128,16.0,1,0.999898,25,
3840,96,128,0,-64,0.0,1,1.000000,0,
3840,96,128,0,0,0.0,1,1.000000,0,
3840,96,128,0,16,0.0,1,1.000000,0,
3840,96,128,0,64,0.0,1,1.000000,0,
3840,96,128,0,128,0.0,1,1.000000,0,
3840,96,128,128,-64,16.0,1,0.999955,11,
3840,96,128,128,0,16.0,1,1.000000,0,
3840,96,128,128,16,16.0,1,0.999992,2,
3840,96,128,128,64,16.0,1,0.999862,34,
3840,96,128,128,128,16.0,1,0.999849,37,
3840,96,128,256,-64,32.0,1,0.999963,9,
3840,96,128,256,0,32.0,1,1.000000,0,
3840,96,128,256,16,32.0,1,0.999988,3,
3840,96,128,256,64,32.0,1,0.999801,49,
3840,96,128,256,128,32.0,1,0.999732,66,
3840,96,128,384,-64,48.0,1,0.999972,7,
3840,96,128,384,0,48.0,1,1.000000,0,
3840,96,128,384,16,48.0,1,0.999992,2,
3840,96,128,384,64,48.0,1,0.999801,49,
3840,96,128,384,128,48.0,1,0.999752,61,
3840,96,200,-128,-64,25.0,1,0.999703,73,
3840,96,200,-128,0,25.0,1,1.000000,0,
3840,96,200,-128,16,25.0,1,0.999947,13,
3840,96,200,-128,64,25.0,1,0.999915,21,
3840,96,200,-128,128,25.0,1,0.999671,81,
3840,96,200,0,-64,0.0,1,1.000000,0,
3840,96,200,0,0,0.0,1,1.000000,0,
3840,96,200,0,16,0.0,1,1.000000,0,
3840,96,200,0,64,0.0,1,1.000000,0,
3840,96,200,0,128,0.0,1,1.000000,0,
3840,96,200,128,-64,25.0,1,0.999992,2,
3840,96,200,128,0,25.0,1,0.999862,34,
3840,96,200,128,16,25.0,1,0.999772,56,
3840,96,200,128,64,25.0,1,1.000000,0,
3840,96,200,128,128,25.0,1,1.000000,0,
