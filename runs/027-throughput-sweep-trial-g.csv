# Written by scripts/throughput_sweep.py ('make throughput') on the RTL of trial G of run 027 (not adopted); copied from build/throughput/sweep.csv.
width,height,phase,vx,vy,offset_px,within,figure,lost_cycles,error
36,96,64,-256,-64,48.0,1,0.987147,30,
36,96,64,-256,0,48.0,1,1.000000,0,
36,96,64,-256,16,48.0,1,0.982097,42,
36,96,64,-256,64,48.0,1,0.955620,107,
36,96,64,-256,128,48.0,1,0.955620,107,
36,96,64,-128,-64,24.0,1,0.994819,12,
36,96,64,-128,0,24.0,1,0.998267,4,
36,96,64,-128,16,24.0,1,0.992676,17,
36,96,64,-128,64,24.0,1,0.949320,123,
36,96,64,-128,128,24.0,1,0.956811,104,
36,96,64,0,-64,0.0,1,0.980843,45,
36,96,64,0,0,0.0,1,0.980843,45,
36,96,64,0,16,0.0,1,0.976271,56,
36,96,64,0,64,0.0,1,0.959600,97,
36,96,64,0,128,0.0,1,0.964017,86,
36,96,64,128,-64,24.0,1,0.972562,65,
36,96,64,128,0,24.0,1,0.980843,45,
36,96,64,128,16,24.0,1,0.989266,25,
36,96,64,128,64,24.0,1,0.991821,19,
36,96,64,128,128,24.0,1,0.985036,35,
36,96,64,256,-64,48.0,1,0.903884,245,
36,96,64,256,0,48.0,1,0.909953,228,
36,96,64,256,16,48.0,1,0.935445,159,
36,96,64,256,64,48.0,1,0.963614,87,
36,96,64,256,128,48.0,1,0.968067,76,
36,96,128,-256,-64,32.0,1,0.995248,11,
36,96,128,-256,0,32.0,1,1.000000,0,
36,96,128,-256,16,32.0,1,1.000000,0,
36,96,128,-256,64,32.0,1,0.953642,112,
36,96,128,-256,128,32.0,1,0.950495,120,
36,96,128,-128,-64,16.0,1,0.993103,16,
36,96,128,-128,0,16.0,1,0.958801,99,
36,96,128,-128,16,16.0,1,0.949320,123,
36,96,128,-128,64,16.0,1,0.946201,131,
36,96,128,-128,128,16.0,1,0.945037,134,
36,96,128,0,-64,0.0,1,0.964017,86,
36,96,128,0,0,0.0,1,0.980843,45,
36,96,128,0,16,0.0,1,0.977514,53,
36,96,128,0,64,0.0,1,0.964017,86,
36,96,128,0,128,0.0,1,1.000000,0,
36,96,128,128,-64,16.0,1,0.946201,131,
36,96,128,128,0,16.0,1,0.958801,99,
36,96,128,128,16,16.0,1,0.982097,42,
36,96,128,128,64,16.0,1,0.993103,16,
36,96,128,128,128,16.0,1,0.974207,61,
36,96,128,256,-64,32.0,1,0.953642,112,
36,96,128,256,0,32.0,1,1.000000,0,
36,96,128,256,16,32.0,1,1.000000,0,
36,96,128,256,64,32.0,1,0.995248,11,
36,96,128,256,128,32.0,1,0.990968,21,
36,96,128,384,-64,48.0,1,0.921600,196,
36,96,128,384,0,48.0,1,0.946979,129,
36,96,128,384,16,48.0,1,0.946979,129,
36,96,128,384,64,48.0,1,0.952460,115,
36,96,128,384,128,48.0,1,0.960000,96,
36,96,200,-128,-64,25.0,1,0.991821,19,
36,96,200,-128,0,25.0,1,0.980843,45,
36,96,200,-128,16,25.0,1,0.980843,45,
36,96,200,-128,64,25.0,1,0.972562,65,
36,96,200,-128,128,25.0,1,0.948148,126,
36,96,200,0,-64,0.0,1,0.959600,97,
36,96,200,0,0,0.0,1,0.980843,45,
36,96,200,0,16,0.0,1,0.976271,56,
36,96,200,0,64,0.0,1,0.979592,48,
36,96,200,0,128,0.0,1,0.980426,46,
36,96,200,128,-64,25.0,1,0.936205,157,
36,96,200,128,0,25.0,1,0.972152,66,
36,96,200,128,16,25.0,1,0.971332,68,
36,96,200,128,64,25.0,1,0.975858,57,
36,96,200,128,128,25.0,1,0.980426,46,
64,96,64,-256,-64,48.0,1,0.971767,119,
64,96,64,-256,0,48.0,1,0.996351,15,
64,96,64,-256,16,48.0,1,0.981313,78,
64,96,64,-256,64,48.0,1,0.977566,94,
64,96,64,-256,128,48.0,1,0.965127,148,
64,96,64,-128,-64,24.0,1,0.999268,3,
64,96,64,-128,0,24.0,1,0.991048,37,
64,96,64,-128,16,24.0,1,0.988179,49,
64,96,64,-128,64,24.0,1,0.990329,40,
64,96,64,-128,128,24.0,1,0.995867,17,
64,96,64,0,-64,0.0,1,1.000000,0,
64,96,64,0,0,0.0,1,1.000000,0,
64,96,64,0,16,0.0,1,1.000000,0,
64,96,64,0,64,0.0,1,1.000000,0,
64,96,64,0,128,0.0,1,1.000000,0,
64,96,64,128,-64,24.0,1,0.986988,54,
64,96,64,128,0,24.0,1,0.991048,37,
64,96,64,128,16,24.0,1,0.990568,39,
64,96,64,128,64,24.0,1,0.983433,69,
64,96,64,128,128,24.0,1,0.978734,89,
64,96,64,256,-64,48.0,1,0.986038,58,
64,96,64,256,0,48.0,1,0.989611,43,
64,96,64,256,16,48.0,1,0.989133,45,
64,96,64,256,64,48.0,1,0.980608,81,
64,96,64,256,128,48.0,1,0.977099,96,
64,96,128,-256,-64,32.0,1,0.985800,59,
64,96,128,-256,0,32.0,1,0.987940,50,
64,96,128,-256,16,32.0,1,0.987702,51,
64,96,128,-256,64,32.0,1,0.990808,38,
64,96,128,-256,128,32.0,1,0.990329,40,
64,96,128,-128,-64,16.0,1,0.995625,18,
64,96,128,-128,0,16.0,1,0.991048,37,
64,96,128,-128,16,16.0,1,0.977566,94,
64,96,128,-128,64,16.0,1,0.982490,73,
64,96,128,-128,128,16.0,1,0.986275,57,
64,96,128,0,-64,0.0,1,1.000000,0,
64,96,128,0,0,0.0,1,1.000000,0,
64,96,128,0,16,0.0,1,1.000000,0,
64,96,128,0,64,0.0,1,1.000000,0,
64,96,128,0,128,0.0,1,1.000000,0,
64,96,128,128,-64,16.0,1,0.982490,73,
64,96,128,128,0,16.0,1,0.991048,37,
64,96,128,128,16,16.0,1,0.990568,39,
64,96,128,128,64,16.0,1,0.995625,18,
64,96,128,128,128,16.0,1,0.985800,59,
64,96,128,256,-64,32.0,1,0.990808,38,
64,96,128,256,0,32.0,1,0.987940,50,
64,96,128,256,16,32.0,1,0.992008,33,
64,96,128,256,64,32.0,1,0.985800,59,
64,96,128,256,128,32.0,1,0.997322,11,
64,96,128,384,-64,48.0,1,0.980139,83,
64,96,128,384,0,48.0,1,0.996351,15,
64,96,128,384,16,48.0,1,1.000000,0,
64,96,128,384,64,48.0,1,0.971998,118,
64,96,128,384,128,48.0,1,0.976866,97,
64,96,200,-128,-64,25.0,1,0.983433,69,
64,96,200,-128,0,25.0,1,0.991048,37,
64,96,200,-128,16,25.0,1,0.988417,48,
64,96,200,-128,64,25.0,1,0.987226,53,
64,96,200,-128,128,25.0,1,0.974542,107,
64,96,200,0,-64,0.0,1,1.000000,0,
64,96,200,0,0,0.0,1,1.000000,0,
64,96,200,0,16,0.0,1,1.000000,0,
64,96,200,0,64,0.0,1,1.000000,0,
64,96,200,0,128,0.0,1,1.000000,0,
64,96,200,128,-64,25.0,1,0.988179,49,
64,96,200,128,0,25.0,1,0.982254,74,
64,96,200,128,16,25.0,1,0.980373,82,
64,96,200,128,64,25.0,1,0.992008,33,
64,96,200,128,128,25.0,1,1.000000,0,
100,96,64,-256,-64,48.0,1,0.979192,136,
100,96,64,-256,0,48.0,1,0.993018,45,
100,96,64,-256,16,48.0,1,0.988417,75,
100,96,64,-256,64,48.0,1,0.978743,139,
100,96,64,-256,128,48.0,1,0.974718,166,
100,96,64,-128,-64,24.0,1,0.998129,12,
100,96,64,-128,0,24.0,1,0.994252,37,
100,96,64,-128,16,24.0,1,0.992402,49,
100,96,64,-128,64,24.0,1,0.972644,180,
100,96,64,-128,128,24.0,1,0.980542,127,
100,96,64,0,-64,0.0,1,0.993018,45,
100,96,64,0,0,0.0,1,0.993018,45,
100,96,64,0,16,0.0,1,0.991326,56,
100,96,64,0,64,0.0,1,0.985070,97,
100,96,64,0,128,0.0,1,0.986741,86,
100,96,64,128,-64,24.0,1,0.989946,65,
100,96,64,128,0,24.0,1,0.991633,54,
100,96,64,128,16,24.0,1,0.989946,65,
100,96,64,128,64,24.0,1,0.991019,58,
100,96,64,128,128,24.0,1,0.988722,73,
100,96,64,256,-64,48.0,1,0.970138,197,
100,96,64,256,0,48.0,1,0.980092,130,
100,96,64,256,16,48.0,1,0.986133,90,
100,96,64,256,64,48.0,1,0.991019,58,
100,96,64,256,128,48.0,1,0.988264,76,
100,96,128,-256,-64,32.0,1,0.993943,39,
100,96,128,-256,0,32.0,1,0.994252,37,
100,96,128,-256,16,32.0,1,0.993943,39,
100,96,128,-256,64,32.0,1,0.972792,179,
100,96,128,-256,128,32.0,1,0.978145,143,
100,96,128,-128,-64,16.0,1,0.992864,46,
100,96,128,-128,0,16.0,1,0.980092,130,
100,96,128,-128,16,16.0,1,0.976503,154,
100,96,128,-128,64,16.0,1,0.977398,148,
100,96,128,-128,128,16.0,1,0.979342,135,
100,96,128,0,-64,0.0,1,0.986741,86,
100,96,128,0,0,0.0,1,0.993018,45,
100,96,128,0,16,0.0,1,0.991787,53,
100,96,128,0,64,0.0,1,0.986741,86,
100,96,128,0,128,0.0,1,1.000000,0,
100,96,128,128,-64,16.0,1,0.977398,148,
100,96,128,128,0,16.0,1,0.980092,130,
100,96,128,128,16,16.0,1,0.986133,90,
100,96,128,128,64,16.0,1,0.992864,46,
100,96,128,128,128,16.0,1,0.990559,61,
100,96,128,256,-64,32.0,1,0.972792,179,
100,96,128,256,0,32.0,1,0.994252,37,
100,96,128,256,16,32.0,1,0.993943,39,
100,96,128,256,64,32.0,1,0.993943,39,
100,96,128,256,128,32.0,1,0.996574,22,
100,96,128,384,-64,48.0,1,0.976056,157,
100,96,128,384,0,48.0,1,0.992248,50,
100,96,128,384,16,48.0,1,0.998129,12,
100,96,128,384,64,48.0,1,0.995334,30,
100,96,128,384,128,48.0,1,0.993326,43,
100,96,200,-128,-64,25.0,1,0.991019,58,
100,96,200,-128,0,25.0,1,0.991633,54,
100,96,200,-128,16,25.0,1,0.991633,54,
100,96,200,-128,64,25.0,1,0.989946,65,
100,96,200,-128,128,25.0,1,0.980693,126,
100,96,200,0,-64,0.0,1,0.985070,97,
100,96,200,0,0,0.0,1,0.993018,45,
100,96,200,0,16,0.0,1,0.991326,56,
100,96,200,0,64,0.0,1,0.992556,48,
100,96,200,0,128,0.0,1,0.992864,46,
100,96,200,128,-64,25.0,1,0.973680,173,
100,96,200,128,0,25.0,1,0.988417,75,
100,96,200,128,16,25.0,1,0.986284,89,
100,96,200,128,64,25.0,1,0.991172,57,
100,96,200,128,128,25.0,1,0.992864,46,
256,96,64,-256,-64,48.0,1,0.992789,119,
256,96,64,-256,0,48.0,1,0.999085,15,
256,96,64,-256,16,48.0,1,0.995262,78,
256,96,64,-256,64,48.0,1,0.994295,94,
256,96,64,-256,128,48.0,1,0.991048,148,
256,96,64,-128,-64,24.0,1,0.999817,3,
256,96,64,-128,0,24.0,1,0.997747,37,
256,96,64,-128,16,24.0,1,0.997018,49,
256,96,64,-128,64,24.0,1,0.997565,40,
256,96,64,-128,128,24.0,1,0.998963,17,
256,96,64,0,-64,0.0,1,1.000000,0,
256,96,64,0,0,0.0,1,1.000000,0,
256,96,64,0,16,0.0,1,1.000000,0,
256,96,64,0,64,0.0,1,1.000000,0,
256,96,64,0,128,0.0,1,1.000000,0,
256,96,64,128,-64,24.0,1,0.996715,54,
256,96,64,128,0,24.0,1,0.997747,37,
256,96,64,128,16,24.0,1,0.997625,39,
256,96,64,128,64,24.0,1,0.995806,69,
256,96,64,128,128,24.0,1,0.994597,89,
256,96,64,256,-64,48.0,1,0.996472,58,
256,96,64,256,0,48.0,1,0.997382,43,
256,96,64,256,16,48.0,1,0.997261,45,
256,96,64,256,64,48.0,1,0.995080,81,
256,96,64,256,128,48.0,1,0.994175,96,
256,96,128,-256,-64,32.0,1,0.996412,59,
256,96,128,-256,0,32.0,1,0.996958,50,
256,96,128,-256,16,32.0,1,0.996897,51,
256,96,128,-256,64,32.0,1,0.997686,38,
256,96,128,-256,128,32.0,1,0.997565,40,
256,96,128,-128,-64,16.0,1,0.998903,18,
256,96,128,-128,0,16.0,1,0.997747,37,
256,96,128,-128,16,16.0,1,0.994295,94,
256,96,128,-128,64,16.0,1,0.995564,73,
256,96,128,-128,128,16.0,1,0.996533,57,
256,96,128,0,-64,0.0,1,1.000000,0,
256,96,128,0,0,0.0,1,1.000000,0,
256,96,128,0,16,0.0,1,1.000000,0,
256,96,128,0,64,0.0,1,1.000000,0,
256,96,128,0,128,0.0,1,1.000000,0,
256,96,128,128,-64,16.0,1,0.995564,73,
256,96,128,128,0,16.0,1,0.997747,37,
256,96,128,128,16,16.0,1,0.997625,39,
256,96,128,128,64,16.0,1,0.998903,18,
256,96,128,128,128,16.0,1,0.996412,59,
256,96,128,256,-64,32.0,1,0.997686,38,
256,96,128,256,0,32.0,1,0.996958,50,
256,96,128,256,16,32.0,1,0.997990,33,
256,96,128,256,64,32.0,1,0.996412,59,
256,96,128,256,128,32.0,1,0.999329,11,
256,96,128,384,-64,48.0,1,0.994960,83,
256,96,128,384,0,48.0,1,0.999085,15,
256,96,128,384,16,48.0,1,1.000000,0,
256,96,128,384,64,48.0,1,0.992849,118,
256,96,128,384,128,48.0,1,0.994114,97,
256,96,200,-128,-64,25.0,1,0.995806,69,
256,96,200,-128,0,25.0,1,0.997747,37,
256,96,200,-128,16,25.0,1,0.997079,48,
256,96,200,-128,64,25.0,1,0.996776,53,
256,96,200,-128,128,25.0,1,0.993512,107,
256,96,200,0,-64,0.0,1,1.000000,0,
256,96,200,0,0,0.0,1,1.000000,0,
256,96,200,0,16,0.0,1,1.000000,0,
256,96,200,0,64,0.0,1,1.000000,0,
256,96,200,0,128,0.0,1,1.000000,0,
256,96,200,128,-64,25.0,1,0.997018,49,
256,96,200,128,0,25.0,1,0.995504,74,
256,96,200,128,16,25.0,1,0.995020,82,
256,96,200,128,64,25.0,1,0.997990,33,
256,96,200,128,128,25.0,1,1.000000,0,
3840,96,64,-256,-64,48.0,1,0.999516,119,
3840,96,64,-256,0,48.0,1,0.999939,15,
3840,96,64,-256,16,48.0,1,0.999683,78,
3840,96,64,-256,64,48.0,1,0.999618,94,
3840,96,64,-256,128,48.0,1,0.999398,148,
3840,96,64,-128,-64,24.0,1,0.999988,3,
3840,96,64,-128,0,24.0,1,0.999849,37,
3840,96,64,-128,16,24.0,1,0.999801,49,
3840,96,64,-128,64,24.0,1,0.999837,40,
3840,96,64,-128,128,24.0,1,0.999931,17,
3840,96,64,0,-64,0.0,1,1.000000,0,
3840,96,64,0,0,0.0,1,1.000000,0,
3840,96,64,0,16,0.0,1,1.000000,0,
3840,96,64,0,64,0.0,1,1.000000,0,
3840,96,64,0,128,0.0,1,1.000000,0,
3840,96,64,128,-64,24.0,1,0.999780,54,
3840,96,64,128,0,24.0,1,0.999849,37,
3840,96,64,128,16,24.0,1,0.999841,39,
3840,96,64,128,64,24.0,1,0.999719,69,
3840,96,64,128,128,24.0,1,0.999638,89,
3840,96,64,256,-64,48.0,1,0.999764,58,
3840,96,64,256,0,48.0,1,0.999825,43,
3840,96,64,256,16,48.0,1,0.999817,45,
3840,96,64,256,64,48.0,1,0.999671,81,
3840,96,64,256,128,48.0,1,0.999610,96,
3840,96,128,-256,-64,32.0,1,0.999760,59,
3840,96,128,-256,0,32.0,1,0.999797,50,
3840,96,128,-256,16,32.0,1,0.999793,51,
3840,96,128,-256,64,32.0,1,0.999845,38,
3840,96,128,-256,128,32.0,1,0.999837,40,
3840,96,128,-128,-64,16.0,1,0.999927,18,
3840,96,128,-128,0,16.0,1,0.999849,37,
3840,96,128,-128,16,16.0,1,0.999618,94,
3840,96,128,-128,64,16.0,1,0.999703,73,
3840,96,128,-128,128,16.0,1,0.999768,57,
3840,96,128,0,-64,0.0,1,1.000000,0,
3840,96,128,0,0,0.0,1,1.000000,0,
3840,96,128,0,16,0.0,1,1.000000,0,
3840,96,128,0,64,0.0,1,1.000000,0,
3840,96,128,0,128,0.0,1,1.000000,0,
3840,96,128,128,-64,16.0,1,0.999703,73,
3840,96,128,128,0,16.0,1,0.999849,37,
3840,96,128,128,16,16.0,1,0.999841,39,
3840,96,128,128,64,16.0,1,0.999927,18,
3840,96,128,128,128,16.0,1,0.999760,59,
3840,96,128,256,-64,32.0,1,0.999845,38,
3840,96,128,256,0,32.0,1,0.999797,50,
3840,96,128,256,16,32.0,1,0.999866,33,
3840,96,128,256,64,32.0,1,0.999760,59,
3840,96,128,256,128,32.0,1,0.999955,11,
3840,96,128,384,-64,48.0,1,0.999662,83,
3840,96,128,384,0,48.0,1,0.999939,15,
3840,96,128,384,16,48.0,1,1.000000,0,
3840,96,128,384,64,48.0,1,0.999520,118,
3840,96,128,384,128,48.0,1,0.999605,97,
3840,96,200,-128,-64,25.0,1,0.999719,69,
3840,96,200,-128,0,25.0,1,0.999849,37,
3840,96,200,-128,16,25.0,1,0.999805,48,
3840,96,200,-128,64,25.0,1,0.999784,53,
3840,96,200,-128,128,25.0,1,0.999565,107,
3840,96,200,0,-64,0.0,1,1.000000,0,
3840,96,200,0,0,0.0,1,1.000000,0,
3840,96,200,0,16,0.0,1,1.000000,0,
3840,96,200,0,64,0.0,1,1.000000,0,
3840,96,200,0,128,0.0,1,1.000000,0,
3840,96,200,128,-64,25.0,1,0.999801,49,
3840,96,200,128,0,25.0,1,0.999699,74,
3840,96,200,128,16,25.0,1,0.999666,82,
3840,96,200,128,64,25.0,1,0.999866,33,
3840,96,200,128,128,25.0,1,1.000000,0,
