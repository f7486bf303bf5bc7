# Written by scripts/throughput_sweep.py ('make throughput') on the RTL of run 028 (row A21); copied from build/throughput/sweep.csv.
width,height,phase,vx,vy,offset_px,within,figure,lost_cycles,error
36,96,64,-256,-64,48.0,1,0.933549,164,
36,96,64,-256,0,48.0,1,1.000000,0,
36,96,64,-256,16,48.0,1,0.982516,41,
36,96,64,-256,64,48.0,1,0.897196,264,
36,96,64,-256,128,48.0,1,0.900000,256,
36,96,64,-128,-64,24.0,1,1.000000,0,
36,96,64,-128,0,24.0,1,0.998267,4,
36,96,64,-128,16,24.0,1,0.992676,17,
36,96,64,-128,64,24.0,1,0.956017,106,
36,96,64,-128,128,24.0,1,0.960400,95,
36,96,64,0,-64,0.0,1,0.980843,45,
36,96,64,0,0,0.0,1,0.980843,45,
36,96,64,0,16,0.0,1,0.980426,46,
36,96,64,0,64,0.0,1,0.962406,90,
36,96,64,0,128,0.0,1,0.964017,86,
36,96,64,128,-64,24.0,1,0.908876,231,
36,96,64,128,0,24.0,1,0.980843,45,
36,96,64,128,16,24.0,1,0.989266,25,
36,96,64,128,64,24.0,1,0.939258,149,
36,96,64,128,128,24.0,1,0.964420,85,
36,96,64,256,-64,48.0,1,0.882759,306,
36,96,64,256,0,48.0,1,0.909953,228,
36,96,64,256,16,48.0,1,0.935445,159,
36,96,64,256,64,48.0,1,0.917563,207,
36,96,64,256,128,48.0,1,0.948538,125,
36,96,128,-256,-64,32.0,1,0.939258,149,
36,96,128,-256,0,32.0,1,1.000000,0,
36,96,128,-256,16,32.0,1,1.000000,0,
36,96,128,-256,64,32.0,1,0.906730,237,
36,96,128,-256,128,32.0,1,0.913561,218,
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
36,96,128,256,64,32.0,1,0.939258,149,
36,96,128,256,128,32.0,1,0.949320,123,
36,96,128,384,-64,48.0,1,0.884114,302,
36,96,128,384,0,48.0,1,0.948148,126,
36,96,128,384,16,48.0,1,0.947758,127,
36,96,128,384,64,48.0,1,0.906017,239,
36,96,128,384,128,48.0,1,0.927910,179,
36,96,200,-128,-64,25.0,1,0.939258,149,
36,96,200,-128,0,25.0,1,0.980843,45,
36,96,200,-128,16,25.0,1,0.908876,231,
36,96,200,-128,64,25.0,1,0.909593,229,
36,96,200,-128,128,25.0,1,0.922707,193,
36,96,200,0,-64,0.0,1,0.962406,90,
36,96,200,0,0,0.0,1,0.980843,45,
36,96,200,0,16,0.0,1,0.979176,49,
36,96,200,0,64,0.0,1,0.979592,48,
36,96,200,0,128,0.0,1,0.980009,47,
36,96,200,128,-64,25.0,1,0.941561,143,
36,96,200,128,0,25.0,1,0.967254,78,
36,96,200,128,16,25.0,1,0.967254,78,
36,96,200,128,64,25.0,1,0.970923,69,
36,96,200,128,128,25.0,1,0.980426,46,
64,96,64,-256,-64,48.0,1,0.946177,233,
64,96,64,-256,0,48.0,1,0.997565,10,
64,96,64,-256,16,48.0,1,0.985563,60,
64,96,64,-256,64,48.0,1,0.942259,251,
64,96,64,-256,128,48.0,1,0.946396,232,
64,96,64,-128,-64,24.0,1,1.000000,0,
64,96,64,-128,0,24.0,1,0.991527,35,
64,96,64,-128,16,24.0,1,0.990329,40,
64,96,64,-128,64,24.0,1,0.994175,24,
64,96,64,-128,128,24.0,1,1.000000,0,
64,96,64,0,-64,0.0,1,1.000000,0,
64,96,64,0,0,0.0,1,1.000000,0,
64,96,64,0,16,0.0,1,1.000000,0,
64,96,64,0,64,0.0,1,1.000000,0,
64,96,64,0,128,0.0,1,1.000000,0,
64,96,64,128,-64,24.0,1,0.949907,216,
64,96,64,128,0,24.0,1,0.991527,35,
64,96,64,128,16,24.0,1,0.988179,49,
64,96,64,128,64,24.0,1,0.962406,160,
64,96,64,128,128,24.0,1,0.975006,105,
64,96,64,256,-64,48.0,1,0.957009,184,
64,96,64,256,0,48.0,1,0.990808,38,
64,96,64,256,16,48.0,1,0.987464,52,
64,96,64,256,64,48.0,1,0.962406,160,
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
64,96,128,384,16,48.0,1,0.994899,21,
64,96,128,384,64,48.0,1,0.948148,224,
64,96,128,384,128,48.0,1,0.957009,184,
64,96,200,-128,-64,25.0,1,0.962406,160,
64,96,200,-128,0,25.0,1,0.991527,35,
64,96,200,-128,16,25.0,1,0.942910,248,
64,96,200,-128,64,25.0,1,0.950789,212,
64,96,200,-128,128,25.0,1,0.959026,175,
64,96,200,0,-64,0.0,1,1.000000,0,
64,96,200,0,0,0.0,1,1.000000,0,
64,96,200,0,16,0.0,1,1.000000,0,
64,96,200,0,64,0.0,1,1.000000,0,
64,96,200,0,128,0.0,1,1.000000,0,
64,96,200,128,-64,25.0,1,0.988656,47,
64,96,200,128,0,25.0,1,0.982726,72,
64,96,200,128,16,25.0,1,0.961277,165,
64,96,200,128,64,25.0,1,0.985326,61,
64,96,200,128,128,25.0,1,0.999756,1,
100,96,64,-256,-64,48.0,1,0.972940,178,
100,96,64,-256,0,48.0,1,0.995334,30,
100,96,64,-256,16,48.0,1,0.990099,64,
100,96,64,-256,64,48.0,1,0.954512,305,
100,96,64,-256,128,48.0,1,0.955795,296,
100,96,64,-128,-64,24.0,1,0.999375,4,
100,96,64,-128,0,24.0,1,0.994561,35,
100,96,64,-128,16,24.0,1,0.993789,40,
100,96,64,-128,64,24.0,1,0.982499,114,
100,96,64,-128,128,24.0,1,0.984161,103,
100,96,64,0,-64,0.0,1,0.993018,45,
100,96,64,0,0,0.0,1,0.993018,45,
100,96,64,0,16,0.0,1,0.992864,46,
100,96,64,0,64,0.0,1,0.986133,90,
100,96,64,0,128,0.0,1,0.986741,86,
100,96,64,128,-64,24.0,1,0.965164,231,
100,96,64,128,0,24.0,1,0.991940,52,
100,96,64,128,16,24.0,1,0.994870,33,
100,96,64,128,64,24.0,1,0.976056,157,
100,96,64,128,128,24.0,1,0.985829,92,
100,96,64,256,-64,48.0,1,0.954369,306,
100,96,64,256,0,48.0,1,0.980392,128,
100,96,64,256,16,48.0,1,0.991019,58,
100,96,64,256,64,48.0,1,0.974421,168,
100,96,64,256,128,48.0,1,0.982348,115,
100,96,128,-256,-64,32.0,1,0.975164,163,
100,96,128,-256,0,32.0,1,0.994561,35,
100,96,128,-256,16,32.0,1,0.999063,6,
100,96,128,-256,64,32.0,1,0.953516,312,
100,96,128,-256,128,32.0,1,0.960384,264,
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
100,96,128,256,64,32.0,1,0.975164,163,
100,96,128,256,128,32.0,1,0.980993,124,
100,96,128,384,-64,48.0,1,0.961683,255,
100,96,128,384,0,48.0,1,0.995334,30,
100,96,128,384,16,48.0,1,0.994561,35,
100,96,128,384,64,48.0,1,0.973977,171,
100,96,128,384,128,48.0,1,0.982650,113,
100,96,200,-128,-64,25.0,1,0.976056,157,
100,96,200,-128,0,25.0,1,0.991940,52,
100,96,200,-128,16,25.0,1,0.960528,263,
100,96,200,-128,64,25.0,1,0.965455,229,
100,96,200,-128,128,25.0,1,0.970727,193,
100,96,200,0,-64,0.0,1,0.986133,90,
100,96,200,0,0,0.0,1,0.993018,45,
100,96,200,0,16,0.0,1,0.992402,49,
100,96,200,0,64,0.0,1,0.992556,48,
100,96,200,0,128,0.0,1,0.992710,47,
100,96,200,128,-64,25.0,1,0.976950,151,
100,96,200,128,0,25.0,1,0.988875,72,
100,96,200,128,16,25.0,1,0.979792,132,
100,96,200,128,64,25.0,1,0.989334,69,
100,96,200,128,128,25.0,1,0.992864,46,
256,96,64,-256,-64,48.0,1,0.985978,233,
256,96,64,-256,0,48.0,1,0.999390,10,
256,96,64,-256,16,48.0,1,0.996351,60,
256,96,64,-256,64,48.0,1,0.984911,251,
256,96,64,-256,128,48.0,1,0.986038,232,
256,96,64,-128,-64,24.0,1,1.000000,0,
256,96,64,-128,0,24.0,1,0.997868,35,
256,96,64,-128,16,24.0,1,0.997565,40,
256,96,64,-128,64,24.0,1,0.998537,24,
256,96,64,-128,128,24.0,1,1.000000,0,
256,96,64,0,-64,0.0,1,1.000000,0,
256,96,64,0,0,0.0,1,1.000000,0,
256,96,64,0,16,0.0,1,1.000000,0,
256,96,64,0,64,0.0,1,1.000000,0,
256,96,64,0,128,0.0,1,1.000000,0,
256,96,64,128,-64,24.0,1,0.986988,216,
256,96,64,128,0,24.0,1,0.997868,35,
256,96,64,128,16,24.0,1,0.997018,49,
256,96,64,128,64,24.0,1,0.990329,160,
256,96,64,128,128,24.0,1,0.993632,105,
256,96,64,256,-64,48.0,1,0.988894,184,
256,96,64,256,0,48.0,1,0.997686,38,
256,96,64,256,16,48.0,1,0.996836,52,
256,96,64,256,64,48.0,1,0.990329,160,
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
256,96,128,384,16,48.0,1,0.998720,21,
256,96,128,384,64,48.0,1,0.986513,224,
256,96,128,384,128,48.0,1,0.988894,184,
256,96,200,-128,-64,25.0,1,0.990329,160,
256,96,200,-128,0,25.0,1,0.997868,35,
256,96,200,-128,16,25.0,1,0.985089,248,
256,96,200,-128,64,25.0,1,0.987226,212,
256,96,200,-128,128,25.0,1,0.989432,175,
256,96,200,0,-64,0.0,1,1.000000,0,
256,96,200,0,0,0.0,1,1.000000,0,
256,96,200,0,16,0.0,1,1.000000,0,
256,96,200,0,64,0.0,1,1.000000,0,
256,96,200,0,128,0.0,1,1.000000,0,
256,96,200,128,-64,25.0,1,0.997140,47,
256,96,200,128,0,25.0,1,0.995625,72,
256,96,200,128,16,25.0,1,0.990030,165,
256,96,200,128,64,25.0,1,0.996291,61,
256,96,200,128,128,25.0,1,0.999939,1,
3840,96,64,-256,-64,48.0,1,0.999053,233,
3840,96,64,-256,0,48.0,1,0.999959,10,
3840,96,64,-256,16,48.0,1,0.999756,60,
3840,96,64,-256,64,48.0,1,0.998980,251,
3840,96,64,-256,128,48.0,1,0.999057,232,
3840,96,64,-128,-64,24.0,1,1.000000,0,
3840,96,64,-128,0,24.0,1,0.999858,35,
3840,96,64,-128,16,24.0,1,0.999837,40,
3840,96,64,-128,64,24.0,1,0.999902,24,
3840,96,64,-128,128,24.0,1,1.000000,0,
3840,96,64,0,-64,0.0,1,1.000000,0,
3840,96,64,0,0,0.0,1,1.000000,0,
3840,96,64,0,16,0.0,1,1.000000,0,
3840,96,64,0,64,0.0,1,1.000000,0,
3840,96,64,0,128,0.0,1,1.000000,0,
3840,96,64,128,-64,24.0,1,0.999122,216,
3840,96,64,128,0,24.0,1,0.999858,35,
3840,96,64,128,16,24.0,1,0.999801,49,
3840,96,64,128,64,24.0,1,0.999349,160,
3840,96,64,128,128,24.0,1,0.999573,105,
3840,96,64,256,-64,48.0,1,0.999252,184,
3840,96,64,256,0,48.0,1,0.999845,38,
3840,96,64,256,16,48.0,1,0.999788,52,
3840,96,64,256,64,48.0,1,0.999349,160,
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
3840,96,128,384,16,48.0,1,0.999915,21,
3840,96,128,384,64,48.0,1,0.999089,224,
3840,96,128,384,128,48.0,1,0.999252,184,
3840,96,200,-128,-64,25.0,1,0.999349,160,
3840,96,200,-128,0,25.0,1,0.999858,35,
3840,96,200,-128,16,25.0,1,0.998992,248,
3840,96,200,-128,64,25.0,1,0.999138,212,
3840,96,200,-128,128,25.0,1,0.999288,175,
3840,96,200,0,-64,0.0,1,1.000000,0,
3840,96,200,0,0,0.0,1,1.000000,0,
3840,96,200,0,16,0.0,1,1.000000,0,
3840,96,200,0,64,0.0,1,1.000000,0,
3840,96,200,0,128,0.0,1,1.000000,0,
3840,96,200,128,-64,25.0,1,0.999809,47,
3840,96,200,128,0,25.0,1,0.999707,72,
3840,96,200,128,16,25.0,1,0.999329,165,
3840,96,200,128,64,25.0,1,0.999752,61,
3840,96,200,128,128,25.0,1,0.999996,1,
