# Written by scripts/throughput_sweep.py ('make throughput') at commit e35f68e, the RTL of run 025; copied from build/throughput/sweep.csv.
width,height,phase,vx,vy,offset_px,within,figure,lost_cycles,error
36,96,64,-256,-64,48.0,1,0.932416,167,
36,96,64,-256,0,48.0,1,1.000000,0,
36,96,64,-256,16,48.0,1,0.982516,41,
36,96,64,-256,64,48.0,1,0.897196,264,
36,96,64,-256,128,48.0,1,0.900000,256,
36,96,64,-128,-64,24.0,1,1.000000,0,
36,96,64,-128,0,24.0,1,0.998267,4,
36,96,64,-128,16,24.0,1,0.992676,17,
36,96,64,-128,64,24.0,1,0.955620,107,
36,96,64,-128,128,24.0,1,0.960400,95,
36,96,64,0,-64,0.0,1,0.980843,45,
36,96,64,0,0,0.0,1,0.980843,45,
36,96,64,0,16,0.0,1,0.980426,46,
36,96,64,0,64,0.0,1,0.962406,90,
36,96,64,0,128,0.0,1,0.964017,86,
36,96,64,128,-64,24.0,1,0.901408,252,
36,96,64,128,0,24.0,1,0.980843,45,
36,96,64,128,16,24.0,1,0.989266,25,
36,96,64,128,64,24.0,1,0.936205,157,
36,96,64,128,128,24.0,1,0.960000,96,
36,96,64,256,-64,48.0,1,0.885473,298,
36,96,64,256,0,48.0,1,0.909953,228,
36,96,64,256,16,48.0,1,0.935445,159,
36,96,64,256,64,48.0,1,0.916832,209,
36,96,64,256,128,48.0,1,0.948538,125,
36,96,128,-256,-64,32.0,1,0.937729,153,
36,96,128,-256,0,32.0,1,1.000000,0,
36,96,128,-256,16,32.0,1,1.000000,0,
36,96,128,-256,64,32.0,1,0.906730,237,
36,96,128,-256,128,32.0,1,0.915739,212,
36,96,128,-128,-64,16.0,1,0.938111,152,
36,96,128,-128,0,16.0,1,0.958801,99,
36,96,128,-128,16,16.0,1,0.949711,122,
36,96,128,-128,64,16.0,1,0.894410,272,
36,96,128,-128,128,16.0,1,0.894410,272,
36,96,128,0,-64,0.0,1,0.964017,86,
36,96,128,0,0,0.0,1,0.980843,45,
36,96,128,0,16,0.0,1,0.980426,46,
36,96,128,0,64,0.0,1,0.964017,86,
36,96,128,0,128,0.0,1,1.000000,0,
36,96,128,128,-64,16.0,1,0.894410,272,
36,96,128,128,0,16.0,1,0.958801,99,
36,96,128,128,16,16.0,1,0.982097,42,
36,96,128,128,64,16.0,1,0.938111,152,
36,96,128,128,128,16.0,1,0.936205,157,
36,96,128,256,-64,32.0,1,0.906730,237,
36,96,128,256,0,32.0,1,1.000000,0,
36,96,128,256,16,32.0,1,1.000000,0,
36,96,128,256,64,32.0,1,0.937729,153,
36,96,128,256,128,32.0,1,0.949711,122,
36,96,128,384,-64,48.0,1,0.878719,318,
36,96,128,384,0,48.0,1,0.948148,126,
36,96,128,384,16,48.0,1,0.947758,127,
36,96,128,384,64,48.0,1,0.906730,237,
36,96,128,384,128,48.0,1,0.927910,179,
36,96,200,-128,-64,25.0,1,0.936205,157,
36,96,200,-128,0,25.0,1,0.980843,45,
36,96,200,-128,16,25.0,1,0.902821,248,
36,96,200,-128,64,25.0,1,0.901761,251,
36,96,200,-128,128,25.0,1,0.921969,195,
36,96,200,0,-64,0.0,1,0.962406,90,
36,96,200,0,0,0.0,1,0.980843,45,
36,96,200,0,16,0.0,1,0.979176,49,
36,96,200,0,64,0.0,1,0.979592,48,
36,96,200,0,128,0.0,1,0.980009,47,
36,96,200,128,-64,25.0,1,0.941176,144,
36,96,200,128,0,25.0,1,0.967254,78,
36,96,200,128,16,25.0,1,0.967254,78,
36,96,200,128,64,25.0,1,0.970923,69,
36,96,200,128,128,25.0,1,0.980426,46,
64,96,64,-256,-64,48.0,1,0.940528,259,
64,96,64,-256,0,48.0,1,0.997565,10,
64,96,64,-256,16,48.0,1,0.985563,60,
64,96,64,-256,64,48.0,1,0.941393,255,
64,96,64,-256,128,48.0,1,0.946396,232,
64,96,64,-128,-64,24.0,1,1.000000,0,
64,96,64,-128,0,24.0,1,0.991527,35,
64,96,64,-128,16,24.0,1,0.990329,40,
64,96,64,-128,64,24.0,1,0.992008,33,
64,96,64,-128,128,24.0,1,1.000000,0,
64,96,64,0,-64,0.0,1,0.998781,5,
64,96,64,0,0,0.0,1,1.000000,0,
64,96,64,0,16,0.0,1,1.000000,0,
64,96,64,0,64,0.0,1,0.999268,3,
64,96,64,0,128,0.0,1,1.000000,0,
64,96,64,128,-64,24.0,1,0.945522,236,
64,96,64,128,0,24.0,1,0.991527,35,
64,96,64,128,16,24.0,1,0.988179,49,
64,96,64,128,64,24.0,1,0.959475,173,
64,96,64,128,128,24.0,1,0.975006,105,
64,96,64,256,-64,48.0,1,0.953001,202,
64,96,64,256,0,48.0,1,0.990808,38,
64,96,64,256,16,48.0,1,0.987464,52,
64,96,64,256,64,48.0,1,0.959475,173,
64,96,64,256,128,48.0,1,0.973847,110,
64,96,128,-256,-64,32.0,1,0.962858,158,
64,96,128,-256,0,32.0,1,0.989611,43,
64,96,128,-256,16,32.0,1,0.998537,6,
64,96,128,-256,64,32.0,1,0.950789,212,
64,96,128,-256,128,32.0,1,0.961954,162,
64,96,128,-128,-64,16.0,1,0.967864,136,
64,96,128,-128,0,16.0,1,0.991527,35,
64,96,128,-128,16,16.0,1,0.984615,64,
64,96,128,-128,64,16.0,1,0.951452,209,
64,96,128,-128,128,16.0,1,0.956786,185,
64,96,128,0,-64,0.0,1,1.000000,0,
64,96,128,0,0,0.0,1,1.000000,0,
64,96,128,0,16,0.0,1,1.000000,0,
64,96,128,0,64,0.0,1,1.000000,0,
64,96,128,0,128,0.0,1,1.000000,0,
64,96,128,128,-64,16.0,1,0.951452,209,
64,96,128,128,0,16.0,1,0.991527,35,
64,96,128,128,16,16.0,1,0.988179,49,
64,96,128,128,64,16.0,1,0.967864,136,
64,96,128,128,128,16.0,1,0.969009,131,
64,96,128,256,-64,32.0,1,0.950789,212,
64,96,128,256,0,32.0,1,0.989611,43,
64,96,128,256,16,32.0,1,0.988179,49,
64,96,128,256,64,32.0,1,0.962858,158,
64,96,128,256,128,32.0,1,0.975006,105,
64,96,128,384,-64,48.0,1,0.952558,204,
64,96,128,384,0,48.0,1,0.997565,10,
64,96,128,384,16,48.0,1,0.974542,107,
64,96,128,384,64,48.0,1,0.946614,231,
64,96,128,384,128,48.0,1,0.953667,199,
64,96,200,-128,-64,25.0,1,0.959475,173,
64,96,200,-128,0,25.0,1,0.991527,35,
64,96,200,-128,16,25.0,1,0.942910,248,
64,96,200,-128,64,25.0,1,0.949027,220,
64,96,200,-128,128,25.0,1,0.955670,190,
64,96,200,0,-64,0.0,1,0.999268,3,
64,96,200,0,0,0.0,1,1.000000,0,
64,96,200,0,16,0.0,1,1.000000,0,
64,96,200,0,64,0.0,1,1.000000,0,
64,96,200,0,128,0.0,1,1.000000,0,
64,96,200,128,-64,25.0,1,0.985089,62,
64,96,200,128,0,25.0,1,0.982726,72,
64,96,200,128,16,25.0,1,0.961277,165,
64,96,200,128,64,25.0,1,0.985326,61,
64,96,200,128,128,25.0,1,0.999756,1,
100,96,64,-256,-64,48.0,1,0.955937,295,
100,96,64,-256,0,48.0,1,0.995334,30,
100,96,64,-256,16,48.0,1,0.990099,64,
100,96,64,-256,64,48.0,1,0.952948,316,
100,96,64,-256,128,48.0,1,0.955795,296,
100,96,64,-128,-64,24.0,1,0.997351,17,
100,96,64,-128,0,24.0,1,0.994561,35,
100,96,64,-128,16,24.0,1,0.993789,40,
100,96,64,-128,64,24.0,1,0.979942,131,
100,96,64,-128,128,24.0,1,0.984161,103,
100,96,64,0,-64,0.0,1,0.993018,45,
100,96,64,0,0,0.0,1,0.993018,45,
100,96,64,0,16,0.0,1,0.992864,46,
100,96,64,0,64,0.0,1,0.986133,90,
100,96,64,0,128,0.0,1,0.986741,86,
100,96,64,128,-64,24.0,1,0.958945,274,
100,96,64,128,0,24.0,1,0.991940,52,
100,96,64,128,16,24.0,1,0.994870,33,
100,96,64,128,64,24.0,1,0.972349,182,
100,96,64,128,128,24.0,1,0.984161,103,
100,96,64,256,-64,48.0,1,0.952664,318,
100,96,64,256,0,48.0,1,0.980392,128,
100,96,64,256,16,48.0,1,0.991019,58,
100,96,64,256,64,48.0,1,0.970727,193,
100,96,64,256,128,48.0,1,0.983103,110,
100,96,128,-256,-64,32.0,1,0.974718,166,
100,96,128,-256,0,32.0,1,0.994561,35,
100,96,128,-256,16,32.0,1,0.999063,6,
100,96,128,-256,64,32.0,1,0.953516,312,
100,96,128,-256,128,32.0,1,0.961538,256,
100,96,128,-128,-64,16.0,1,0.974718,166,
100,96,128,-128,0,16.0,1,0.980392,128,
100,96,128,-128,16,16.0,1,0.978893,138,
100,96,128,-128,64,16.0,1,0.953516,312,
100,96,128,-128,128,16.0,1,0.959233,272,
100,96,128,0,-64,0.0,1,0.986741,86,
100,96,128,0,0,0.0,1,0.993018,45,
100,96,128,0,16,0.0,1,0.992864,46,
100,96,128,0,64,0.0,1,0.986741,86,
100,96,128,0,128,0.0,1,1.000000,0,
100,96,128,128,-64,16.0,1,0.953516,312,
100,96,128,128,0,16.0,1,0.980392,128,
100,96,128,128,16,16.0,1,0.991019,58,
100,96,128,128,64,16.0,1,0.974718,166,
100,96,128,128,128,16.0,1,0.976056,157,
100,96,128,256,-64,32.0,1,0.953516,312,
100,96,128,256,0,32.0,1,0.994561,35,
100,96,128,256,16,32.0,1,0.992402,49,
100,96,128,256,64,32.0,1,0.974718,166,
100,96,128,256,128,32.0,1,0.981144,123,
100,96,128,384,-64,48.0,1,0.952381,320,
100,96,128,384,0,48.0,1,0.995334,30,
100,96,128,384,16,48.0,1,0.994406,36,
100,96,128,384,64,48.0,1,0.976056,157,
100,96,128,384,128,48.0,1,0.979642,133,
100,96,200,-128,-64,25.0,1,0.972349,182,
100,96,200,-128,0,25.0,1,0.991940,52,
100,96,200,-128,16,25.0,1,0.956938,288,
100,96,200,-128,64,25.0,1,0.959376,271,
100,96,200,-128,128,25.0,1,0.968083,211,
100,96,200,0,-64,0.0,1,0.986133,90,
100,96,200,0,0,0.0,1,0.993018,45,
100,96,200,0,16,0.0,1,0.992402,49,
100,96,200,0,64,0.0,1,0.992556,48,
100,96,200,0,128,0.0,1,0.992710,47,
100,96,200,128,-64,25.0,1,0.972053,184,
100,96,200,128,0,25.0,1,0.988722,73,
100,96,200,128,16,25.0,1,0.979492,134,
100,96,200,128,64,25.0,1,0.989028,71,
100,96,200,128,128,25.0,1,0.992864,46,
256,96,64,-256,-64,48.0,1,0.967692,547,
256,96,64,-256,0,48.0,1,0.999390,10,
256,96,64,-256,16,48.0,1,0.996351,60,
256,96,64,-256,64,48.0,1,0.979963,335,
256,96,64,-256,128,48.0,1,0.986038,232,
256,96,64,-128,-64,24.0,1,0.992128,130,
256,96,64,-128,0,24.0,1,0.997868,35,
256,96,64,-128,16,24.0,1,0.997565,40,
256,96,64,-128,64,24.0,1,0.993512,107,
256,96,64,-128,128,24.0,1,1.000000,0,
256,96,64,0,-64,0.0,1,0.992068,131,
256,96,64,0,0,0.0,1,1.000000,0,
256,96,64,0,16,0.0,1,1.000000,0,
256,96,64,0,64,0.0,1,0.992008,132,
256,96,64,0,128,0.0,1,1.000000,0,
256,96,64,128,-64,24.0,1,0.980667,323,
256,96,64,128,0,24.0,1,0.997868,35,
256,96,64,128,16,24.0,1,0.997018,49,
256,96,64,128,64,24.0,1,0.986513,224,
256,96,64,128,128,24.0,1,0.993632,105,
256,96,64,256,-64,48.0,1,0.980667,323,
256,96,64,256,0,48.0,1,0.997686,38,
256,96,64,256,16,48.0,1,0.996836,52,
256,96,64,256,64,48.0,1,0.971249,485,
256,96,64,256,128,48.0,1,0.993331,110,
256,96,128,-256,-64,32.0,1,0.990449,158,
256,96,128,-256,0,32.0,1,0.997382,43,
256,96,128,-256,16,32.0,1,0.999634,6,
256,96,128,-256,64,32.0,1,0.987226,212,
256,96,128,-256,128,32.0,1,0.990209,162,
256,96,128,-128,-64,16.0,1,0.991768,136,
256,96,128,-128,0,16.0,1,0.997868,35,
256,96,128,-128,16,16.0,1,0.996109,64,
256,96,128,-128,64,16.0,1,0.987404,209,
256,96,128,-128,128,16.0,1,0.988835,185,
256,96,128,0,-64,0.0,1,1.000000,0,
256,96,128,0,0,0.0,1,1.000000,0,
256,96,128,0,16,0.0,1,1.000000,0,
256,96,128,0,64,0.0,1,1.000000,0,
256,96,128,0,128,0.0,1,1.000000,0,
256,96,128,128,-64,16.0,1,0.987404,209,
256,96,128,128,0,16.0,1,0.997868,35,
256,96,128,128,16,16.0,1,0.997018,49,
256,96,128,128,64,16.0,1,0.991768,136,
256,96,128,128,128,16.0,1,0.992068,131,
256,96,128,256,-64,32.0,1,0.987226,212,
256,96,128,256,0,32.0,1,0.997382,43,
256,96,128,256,16,32.0,1,0.997018,49,
256,96,128,256,64,32.0,1,0.990449,158,
256,96,128,256,128,32.0,1,0.993632,105,
256,96,128,384,-64,48.0,1,0.987702,204,
256,96,128,384,0,48.0,1,0.999390,10,
256,96,128,384,16,48.0,1,0.993512,107,
256,96,128,384,64,48.0,1,0.986097,231,
256,96,128,384,128,48.0,1,0.988000,199,
256,96,200,-128,-64,25.0,1,0.986513,224,
256,96,200,-128,0,25.0,1,0.997868,35,
256,96,200,-128,16,25.0,1,0.985089,248,
256,96,200,-128,64,25.0,1,0.981666,306,
256,96,200,-128,128,25.0,1,0.985682,238,
256,96,200,0,-64,0.0,1,0.992008,132,
256,96,200,0,0,0.0,1,1.000000,0,
256,96,200,0,16,0.0,1,0.995020,82,
256,96,200,0,64,0.0,1,1.000000,0,
256,96,200,0,128,0.0,1,0.995201,79,
256,96,200,128,-64,25.0,1,0.989073,181,
256,96,200,128,0,25.0,1,0.995625,72,
256,96,200,128,16,25.0,1,0.990030,165,
256,96,200,128,64,25.0,1,0.996291,61,
256,96,200,128,128,25.0,1,0.999939,1,
3840,96,64,-256,-64,48.0,1,0.975761,6105,
3840,96,64,-256,0,48.0,1,0.999959,10,
3840,96,64,-256,16,48.0,1,0.999756,60,
3840,96,64,-256,64,48.0,1,0.988012,2982,
3840,96,64,-256,128,48.0,1,0.999057,232,
3840,96,64,-128,-64,24.0,1,0.992240,1922,
3840,96,64,-128,0,24.0,1,0.999858,35,
3840,96,64,-128,16,24.0,1,0.999837,40,
3840,96,64,-128,64,24.0,1,0.992332,1899,
3840,96,64,-128,128,24.0,1,1.000000,0,
3840,96,64,0,-64,0.0,1,0.992236,1923,
3840,96,64,0,0,0.0,1,1.000000,0,
3840,96,64,0,16,0.0,1,1.000000,0,
3840,96,64,0,64,0.0,1,0.992232,1924,
3840,96,64,0,128,0.0,1,1.000000,0,
3840,96,64,128,-64,24.0,1,0.991467,2115,
3840,96,64,128,0,24.0,1,0.999858,35,
3840,96,64,128,16,24.0,1,0.999801,49,
3840,96,64,128,64,24.0,1,0.991864,2016,
3840,96,64,128,128,24.0,1,0.999573,105,
3840,96,64,256,-64,48.0,1,0.991467,2115,
3840,96,64,256,0,48.0,1,0.999845,38,
3840,96,64,256,16,48.0,1,0.999788,52,
3840,96,64,256,64,48.0,1,0.962779,9501,
3840,96,64,256,128,48.0,1,0.999553,110,
3840,96,128,-256,-64,32.0,1,0.999358,158,
3840,96,128,-256,0,32.0,1,0.999825,43,
3840,96,128,-256,16,32.0,1,0.999976,6,
3840,96,128,-256,64,32.0,1,0.999138,212,
3840,96,128,-256,128,32.0,1,0.999341,162,
3840,96,128,-128,-64,16.0,1,0.999447,136,
3840,96,128,-128,0,16.0,1,0.999858,35,
3840,96,128,-128,16,16.0,1,0.999740,64,
3840,96,128,-128,64,16.0,1,0.999150,209,
3840,96,128,-128,128,16.0,1,0.999248,185,
3840,96,128,0,-64,0.0,1,1.000000,0,
3840,96,128,0,0,0.0,1,1.000000,0,
3840,96,128,0,16,0.0,1,1.000000,0,
3840,96,128,0,64,0.0,1,1.000000,0,
3840,96,128,0,128,0.0,1,1.000000,0,
3840,96,128,128,-64,16.0,1,0.999150,209,
3840,96,128,128,0,16.0,1,0.999858,35,
3840,96,128,128,16,16.0,1,0.999801,49,
3840,96,128,128,64,16.0,1,0.999447,136,
3840,96,128,128,128,16.0,1,0.999467,131,
3840,96,128,256,-64,32.0,1,0.999138,212,
3840,96,128,256,0,32.0,1,0.999825,43,
3840,96,128,256,16,32.0,1,0.999801,49,
3840,96,128,256,64,32.0,1,0.999358,158,
3840,96,128,256,128,32.0,1,0.999573,105,
3840,96,128,384,-64,48.0,1,0.999171,204,
3840,96,128,384,0,48.0,1,0.999959,10,
3840,96,128,384,16,48.0,1,0.999565,107,
3840,96,128,384,64,48.0,1,0.999061,231,
3840,96,128,384,128,48.0,1,0.999191,199,
3840,96,200,-128,-64,25.0,1,0.991864,2016,
3840,96,200,-128,0,25.0,1,0.999858,35,
3840,96,200,-128,16,25.0,1,0.998992,248,
3840,96,200,-128,64,25.0,1,0.991535,2098,
3840,96,200,-128,128,25.0,1,0.995407,1134,
3840,96,200,0,-64,0.0,1,0.992232,1924,
3840,96,200,0,0,0.0,1,1.000000,0,
3840,96,200,0,16,0.0,1,0.992432,1874,
3840,96,200,0,64,0.0,1,1.000000,0,
3840,96,200,0,128,0.0,1,0.992444,1871,
3840,96,200,128,-64,25.0,1,0.988461,2869,
3840,96,200,128,0,25.0,1,0.999707,72,
3840,96,200,128,16,25.0,1,0.999329,165,
3840,96,200,128,64,25.0,1,0.999752,61,
3840,96,200,128,128,25.0,1,0.999996,1,
