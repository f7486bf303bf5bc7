# Written by scripts/throughput_sweep.py ('make throughput', 4 jobs) on the RTL of run 035 (commit bd1c981); copied from build/throughput/sweep.csv.
width,height,phase,vx,vy,offset_px,within,figure,strip_starts,lost_cycles,start_loss,start_strip,middle_loss,middle_at,edge_loss,error
36,96,64,-256,-64,48.0,1,0.999133,1,2,2,1,0,,2,
36,96,64,-256,0,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-256,16,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-256,64,48.0,1,0.995678,1,10,8,1,0,,8,
36,96,64,-256,128,48.0,1,0.995678,1,10,8,1,0,,8,
36,96,64,-128,-64,24.0,1,0.992248,1,18,18,1,0,,18,
36,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-128,16,24.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-128,64,24.0,1,0.994389,1,13,11,2,0,,11,
36,96,64,-128,128,24.0,1,0.995678,1,10,8,1,0,,8,
36,96,64,0,-64,0.0,1,0.995678,1,10,10,1,0,,10,
36,96,64,0,0,0.0,1,0.995248,1,11,9,1,0,,9,
36,96,64,0,16,0.0,1,0.995248,1,11,11,1,0,,11,
36,96,64,0,64,0.0,1,0.991394,1,20,10,1,0,,10,
36,96,64,0,128,0.0,1,0.992676,1,17,9,2,0,,9,
36,96,64,128,-64,24.0,1,0.986301,1,32,30,1,0,,30,
36,96,64,128,0,24.0,1,0.995248,1,11,9,1,0,,9,
36,96,64,128,16,24.0,1,0.999566,1,1,1,2,0,,1,
36,96,64,128,64,24.0,1,0.986301,1,32,32,1,0,,32,
36,96,64,128,128,24.0,1,0.990116,1,23,23,1,0,,23,
36,96,64,256,-64,48.0,1,0.989266,1,25,23,2,0,,23,
36,96,64,256,0,48.0,1,0.963211,1,88,86,2,0,,86,
36,96,64,256,16,48.0,1,0.996540,1,8,8,2,0,,8,
36,96,64,256,64,48.0,1,0.986724,1,31,31,1,0,,31,
36,96,64,256,128,48.0,1,0.990116,1,23,23,1,0,,23,
36,96,128,-256,-64,32.0,1,0.990968,1,21,21,1,0,,21,
36,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,-256,64,32.0,1,0.992676,1,17,15,2,0,,15,
36,96,128,-256,128,32.0,1,0.987147,1,30,28,1,0,,28,
36,96,128,-128,-64,16.0,1,0.992676,1,17,16,1,0,,16,
36,96,128,-128,0,16.0,1,0.963211,1,88,86,2,0,,86,
36,96,128,-128,16,16.0,1,0.962808,1,89,87,2,0,,87,
36,96,128,-128,64,16.0,1,0.990968,1,21,19,2,0,,19,
36,96,128,-128,128,16.0,1,0.993960,1,14,12,1,0,,12,
36,96,128,0,-64,0.0,1,0.992676,1,17,9,2,0,,9,
36,96,128,0,0,0.0,1,0.995248,1,11,9,1,0,,9,
36,96,128,0,16,0.0,1,0.995248,1,11,11,1,0,,11,
36,96,128,0,64,0.0,1,0.992676,1,17,9,2,0,,9,
36,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,128,-64,16.0,1,0.990968,1,21,19,2,0,,19,
36,96,128,128,0,16.0,1,0.963211,1,88,86,2,0,,86,
36,96,128,128,16,16.0,1,0.996971,1,7,7,2,0,,7,
36,96,128,128,64,16.0,1,0.992676,1,17,16,1,0,,16,
36,96,128,128,128,16.0,1,0.996540,1,8,8,1,0,,8,
36,96,128,256,-64,32.0,1,0.992676,1,17,15,2,0,,15,
36,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,256,16,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,256,64,32.0,1,0.990968,1,21,21,1,0,,21,
36,96,128,256,128,32.0,1,0.990968,1,21,21,1,0,,21,
36,96,128,384,-64,48.0,1,0.995678,1,10,8,1,0,,8,
36,96,128,384,0,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,384,16,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,384,64,48.0,1,0.981679,1,43,43,1,0,,43,
36,96,128,384,128,48.0,1,0.980843,1,45,45,1,0,,45,
36,96,200,-128,-64,25.0,1,0.986301,1,32,32,1,0,,32,
36,96,200,-128,0,25.0,1,0.995248,1,11,9,1,0,,9,
36,96,200,-128,16,25.0,1,0.995248,1,11,9,1,0,,9,
36,96,200,-128,64,25.0,1,0.985879,1,33,31,1,0,,31,
36,96,200,-128,128,25.0,1,0.982516,1,41,39,1,0,,39,
36,96,200,0,-64,0.0,1,0.991394,1,20,10,1,0,,10,
36,96,200,0,0,0.0,1,0.995248,1,11,9,1,0,,9,
36,96,200,0,16,0.0,1,0.993960,1,14,10,1,0,,10,
36,96,200,0,64,0.0,1,0.994389,1,13,11,1,0,,11,
36,96,200,0,128,0.0,1,0.995248,1,11,11,1,0,,11,
36,96,200,128,-64,25.0,1,0.987147,1,30,18,1,0,,18,
36,96,200,128,0,25.0,1,0.992248,1,18,16,2,0,,16,
36,96,200,128,16,25.0,1,0.994819,1,12,10,2,0,,10,
36,96,200,128,64,25.0,1,0.994389,1,13,11,1,0,,11,
36,96,200,128,128,25.0,1,0.982097,1,42,42,1,0,,42,
64,96,64,-256,-64,48.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-256,0,48.0,1,0.992970,1,29,28,1,0,,28,
64,96,64,-256,16,48.0,1,0.992970,1,29,28,1,0,,28,
64,96,64,-256,64,48.0,1,0.999756,1,1,1,2,0,,1,
64,96,64,-256,128,48.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-128,-64,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-128,16,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-128,64,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,-128,128,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,128,-64,24.0,1,0.999756,1,1,1,1,0,,1,
64,96,64,128,0,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,128,16,24.0,1,0.999756,1,1,1,2,0,,1,
64,96,64,128,64,24.0,1,0.999024,1,4,4,2,0,,4,
64,96,64,128,128,24.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,256,-64,48.0,1,0.995383,1,19,10,2,0,,10,
64,96,64,256,0,48.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,256,16,48.0,1,1.000000,1,0,0,1,0,,0,
64,96,64,256,64,48.0,1,0.998781,1,5,5,2,0,,5,
64,96,64,256,128,48.0,1,0.999756,1,1,1,2,0,,1,
64,96,128,-256,-64,32.0,1,0.999024,1,4,4,2,0,,4,
64,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-256,64,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-256,128,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-128,-64,16.0,1,0.999512,1,2,2,2,0,,2,
64,96,128,-128,0,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-128,16,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-128,64,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,-128,128,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,128,-64,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,128,0,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,128,16,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,128,64,16.0,1,0.999512,1,2,2,2,0,,2,
64,96,128,128,128,16.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,256,-64,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,256,16,32.0,1,0.999268,1,3,3,2,0,,3,
64,96,128,256,64,32.0,1,0.999024,1,4,4,2,0,,4,
64,96,128,256,128,32.0,1,1.000000,1,0,0,1,0,,0,
64,96,128,384,-64,48.0,1,0.997565,1,10,8,2,0,,8,
64,96,128,384,0,48.0,1,0.992970,1,29,29,1,0,,29,
64,96,128,384,16,48.0,1,0.998294,1,7,7,2,0,,7,
64,96,128,384,64,48.0,1,0.999268,1,3,3,2,0,,3,
64,96,128,384,128,48.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,-128,-64,25.0,1,0.999024,1,4,4,2,0,,4,
64,96,200,-128,0,25.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,-128,16,25.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,-128,64,25.0,1,0.999512,1,2,2,1,0,,2,
64,96,200,-128,128,25.0,1,0.998051,1,8,8,1,0,,8,
64,96,200,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,128,-64,25.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,128,0,25.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,128,16,25.0,1,0.983433,1,69,35,1,0,,35,
64,96,200,128,64,25.0,1,1.000000,1,0,0,1,0,,0,
64,96,200,128,128,25.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-256,-64,48.0,1,0.996574,1,22,22,1,0,,22,
100,96,64,-256,0,48.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-256,16,48.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-256,64,48.0,1,0.996885,1,20,18,1,0,,18,
100,96,64,-256,128,48.0,1,0.997195,1,18,16,1,0,,16,
100,96,64,-128,-64,24.0,1,0.996109,1,25,25,1,0,,25,
100,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-128,16,24.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-128,64,24.0,1,0.996885,1,20,18,1,0,,18,
100,96,64,-128,128,24.0,1,0.997195,1,18,16,1,0,,16,
100,96,64,0,-64,0.0,1,0.998440,1,10,10,1,0,,10,
100,96,64,0,0,0.0,1,0.998284,1,11,9,1,0,,9,
100,96,64,0,16,0.0,1,0.998284,1,11,11,1,0,,11,
100,96,64,0,64,0.0,1,0.996885,1,20,10,1,0,,10,
100,96,64,0,128,0.0,1,0.997351,1,17,9,2,0,,9,
100,96,64,128,-64,24.0,1,0.995025,1,32,30,1,0,,30,
100,96,64,128,0,24.0,1,0.998284,1,11,9,1,0,,9,
100,96,64,128,16,24.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,128,64,24.0,1,0.995025,1,32,32,1,0,,32,
100,96,64,128,128,24.0,1,0.996419,1,23,23,1,0,,23,
100,96,64,256,-64,48.0,1,0.995489,1,29,30,1,0,,30,
100,96,64,256,0,48.0,1,0.986436,1,88,86,2,0,,86,
100,96,64,256,16,48.0,1,0.998596,1,9,9,2,0,,9,
100,96,64,256,64,48.0,1,0.994870,1,33,33,1,0,,33,
100,96,64,256,128,48.0,1,0.996264,1,24,24,1,0,,24,
100,96,128,-256,-64,32.0,1,0.996264,1,24,24,1,0,,24,
100,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,-256,64,32.0,1,0.995954,1,26,24,1,0,,24,
100,96,128,-256,128,32.0,1,0.995334,1,30,28,1,0,,28,
100,96,128,-128,-64,16.0,1,0.997351,1,17,16,1,0,,16,
100,96,128,-128,0,16.0,1,0.986436,1,88,86,2,0,,86,
100,96,128,-128,16,16.0,1,0.986436,1,88,86,2,0,,86,
100,96,128,-128,64,16.0,1,0.996885,1,20,16,1,0,,16,
100,96,128,-128,128,16.0,1,0.997817,1,14,12,1,0,,12,
100,96,128,0,-64,0.0,1,0.997351,1,17,9,2,0,,9,
100,96,128,0,0,0.0,1,0.998284,1,11,9,1,0,,9,
100,96,128,0,16,0.0,1,0.998284,1,11,11,1,0,,11,
100,96,128,0,64,0.0,1,0.997351,1,17,9,2,0,,9,
100,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,128,-64,16.0,1,0.996885,1,20,16,1,0,,16,
100,96,128,128,0,16.0,1,0.986436,1,88,86,2,0,,86,
100,96,128,128,16,16.0,1,0.999063,1,6,6,2,0,,6,
100,96,128,128,64,16.0,1,0.997351,1,17,16,1,0,,16,
100,96,128,128,128,16.0,1,0.998752,1,8,8,1,0,,8,
100,96,128,256,-64,32.0,1,0.995954,1,26,24,1,0,,24,
100,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,256,16,32.0,1,0.999844,1,1,1,2,0,,1,
100,96,128,256,64,32.0,1,0.996264,1,24,24,1,0,,24,
100,96,128,256,128,32.0,1,0.996419,1,23,23,1,0,,23,
100,96,128,384,-64,48.0,1,0.995954,1,26,24,1,0,,24,
100,96,128,384,0,48.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,384,16,48.0,1,0.999688,1,2,2,2,0,,2,
100,96,128,384,64,48.0,1,0.996109,1,25,25,1,0,,25,
100,96,128,384,128,48.0,1,0.996574,1,22,22,1,0,,22,
100,96,200,-128,-64,25.0,1,0.995025,1,32,32,1,0,,32,
100,96,200,-128,0,25.0,1,0.998284,1,11,9,1,0,,9,
100,96,200,-128,16,25.0,1,0.995644,1,28,26,1,0,,26,
100,96,200,-128,64,25.0,1,0.994870,1,33,31,1,0,,31,
100,96,200,-128,128,25.0,1,0.993635,1,41,39,1,0,,39,
100,96,200,0,-64,0.0,1,0.996885,1,20,10,1,0,,10,
100,96,200,0,0,0.0,1,0.998284,1,11,9,1,0,,9,
100,96,200,0,16,0.0,1,0.997817,1,14,10,1,0,,10,
100,96,200,0,64,0.0,1,0.997973,1,13,11,1,0,,11,
100,96,200,0,128,0.0,1,0.998284,1,11,11,1,0,,11,
100,96,200,128,-64,25.0,1,0.994098,1,38,26,1,0,,26,
100,96,200,128,0,25.0,1,0.997662,1,15,13,1,0,,13,
100,96,200,128,16,25.0,1,0.989793,1,66,39,1,0,,39,
100,96,200,128,64,25.0,1,0.997351,1,17,15,1,0,,15,
100,96,200,128,128,25.0,1,0.993480,1,42,42,1,0,,42,
256,96,64,-256,-64,48.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-256,0,48.0,1,0.998233,1,29,28,1,0,,28,
256,96,64,-256,16,48.0,1,0.998233,1,29,28,1,0,,28,
256,96,64,-256,64,48.0,1,0.999939,1,1,1,2,0,,1,
256,96,64,-256,128,48.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-128,-64,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-128,16,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-128,64,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,-128,128,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,128,-64,24.0,1,0.999939,1,1,1,1,0,,1,
256,96,64,128,0,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,128,16,24.0,1,0.999939,1,1,1,2,0,,1,
256,96,64,128,64,24.0,1,0.999756,1,4,4,2,0,,4,
256,96,64,128,128,24.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,256,-64,48.0,1,0.998842,1,19,10,2,0,,10,
256,96,64,256,0,48.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,256,16,48.0,1,1.000000,1,0,0,1,0,,0,
256,96,64,256,64,48.0,1,0.999695,1,5,5,2,0,,5,
256,96,64,256,128,48.0,1,0.999939,1,1,1,2,0,,1,
256,96,128,-256,-64,32.0,1,0.999756,1,4,4,2,0,,4,
256,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-256,64,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-256,128,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-128,-64,16.0,1,0.999878,1,2,2,2,0,,2,
256,96,128,-128,0,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-128,16,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-128,64,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,-128,128,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,128,-64,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,128,0,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,128,16,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,128,64,16.0,1,0.999878,1,2,2,2,0,,2,
256,96,128,128,128,16.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,256,-64,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,256,16,32.0,1,0.999817,1,3,3,2,0,,3,
256,96,128,256,64,32.0,1,0.999756,1,4,4,2,0,,4,
256,96,128,256,128,32.0,1,1.000000,1,0,0,1,0,,0,
256,96,128,384,-64,48.0,1,0.999390,1,10,8,2,0,,8,
256,96,128,384,0,48.0,1,0.998233,1,29,29,1,0,,29,
256,96,128,384,16,48.0,1,0.999573,1,7,7,2,0,,7,
256,96,128,384,64,48.0,1,0.999817,1,3,3,2,0,,3,
256,96,128,384,128,48.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,-128,-64,25.0,1,0.999756,1,4,4,2,0,,4,
256,96,200,-128,0,25.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,-128,16,25.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,-128,64,25.0,1,0.999878,1,2,2,1,0,,2,
256,96,200,-128,128,25.0,1,0.999512,1,8,8,1,0,,8,
256,96,200,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,128,-64,25.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,128,0,25.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,128,16,25.0,1,0.995806,1,69,35,1,0,,35,
256,96,200,128,64,25.0,1,1.000000,1,0,0,1,0,,0,
256,96,200,128,128,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-256,-64,48.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-256,0,48.0,1,0.999882,1,29,28,1,0,,28,
3840,96,64,-256,16,48.0,1,0.999882,1,29,28,1,0,,28,
3840,96,64,-256,64,48.0,1,0.999996,1,1,1,2,0,,1,
3840,96,64,-256,128,48.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-128,-64,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-128,16,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-128,64,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,-128,128,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,128,-64,24.0,1,0.999996,1,1,1,1,0,,1,
3840,96,64,128,0,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,128,16,24.0,1,0.999996,1,1,1,2,0,,1,
3840,96,64,128,64,24.0,1,0.999984,1,4,4,2,0,,4,
3840,96,64,128,128,24.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,256,-64,48.0,1,0.999923,1,19,10,2,0,,10,
3840,96,64,256,0,48.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,256,16,48.0,1,1.000000,1,0,0,1,0,,0,
3840,96,64,256,64,48.0,1,0.999980,1,5,5,2,0,,5,
3840,96,64,256,128,48.0,1,0.999996,1,1,1,2,0,,1,
3840,96,128,-256,-64,32.0,1,0.999984,1,4,4,2,0,,4,
3840,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-256,64,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-256,128,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-128,-64,16.0,1,0.999992,1,2,2,2,0,,2,
3840,96,128,-128,0,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-128,16,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-128,64,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,-128,128,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,128,-64,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,128,0,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,128,16,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,128,64,16.0,1,0.999992,1,2,2,2,0,,2,
3840,96,128,128,128,16.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,256,-64,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,256,16,32.0,1,0.999988,1,3,3,2,0,,3,
3840,96,128,256,64,32.0,1,0.999984,1,4,4,2,0,,4,
3840,96,128,256,128,32.0,1,1.000000,1,0,0,1,0,,0,
3840,96,128,384,-64,48.0,1,0.999959,1,10,8,2,0,,8,
3840,96,128,384,0,48.0,1,0.999882,1,29,29,1,0,,29,
3840,96,128,384,16,48.0,1,0.999972,1,7,7,2,0,,7,
3840,96,128,384,64,48.0,1,0.999988,1,3,3,2,0,,3,
3840,96,128,384,128,48.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,-128,-64,25.0,1,0.999984,1,4,4,2,0,,4,
3840,96,200,-128,0,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,-128,16,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,-128,64,25.0,1,0.999992,1,2,2,1,0,,2,
3840,96,200,-128,128,25.0,1,0.999967,1,8,8,1,0,,8,
3840,96,200,0,-64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,0,0,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,0,16,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,0,64,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,128,-64,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,128,0,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,128,16,25.0,1,0.999719,1,69,35,1,0,,35,
3840,96,200,128,64,25.0,1,1.000000,1,0,0,1,0,,0,
3840,96,200,128,128,25.0,1,1.000000,1,0,0,1,0,,0,
