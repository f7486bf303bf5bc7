# Written by scripts/throughput_sweep.py ('make throughput', 6 jobs) on the RTL of run 034 (commit 94f8a41); copied from build/throughput/sweep.csv.
width,height,phase,vx,vy,offset_px,within,figure,strip_starts,lost_cycles,start_loss,start_strip,middle_loss,middle_at,edge_loss,error
36,96,64,-256,-64,48.0,1,0.999133,1,2,2,1,0,,2,
36,96,64,-256,0,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-256,16,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-256,64,48.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,-256,128,48.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,-128,-64,24.0,1,0.992248,1,18,18,1,0,,18,
36,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-128,16,24.0,1,1.000000,1,0,0,1,0,,0,
36,96,64,-128,64,24.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,-128,128,24.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,0,-64,0.0,1,0.980843,1,45,45,1,0,,45,
36,96,64,0,0,0.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,0,16,0.0,1,0.980009,1,47,47,2,0,,47,
36,96,64,0,64,0.0,1,0.962004,1,91,46,2,0,,46,
36,96,64,0,128,0.0,1,0.964017,1,86,43,1,0,,43,
36,96,64,128,-64,24.0,1,0.971742,1,67,65,1,0,,65,
36,96,64,128,0,24.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,128,16,24.0,1,0.999566,1,1,1,2,0,,1,
36,96,64,128,64,24.0,1,0.986301,1,32,32,1,0,,32,
36,96,64,128,128,24.0,1,0.990116,1,23,23,1,0,,23,
36,96,64,256,-64,48.0,1,0.980843,1,45,43,1,0,,43,
36,96,64,256,0,48.0,1,0.963211,1,88,86,2,0,,86,
36,96,64,256,16,48.0,1,0.996540,1,8,8,2,0,,8,
36,96,64,256,64,48.0,1,0.986724,1,31,31,1,0,,31,
36,96,64,256,128,48.0,1,0.990116,1,23,23,1,0,,23,
36,96,128,-256,-64,32.0,1,0.990968,1,21,21,1,0,,21,
36,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,-256,64,32.0,1,0.980843,1,45,43,1,0,,43,
36,96,128,-256,128,32.0,1,0.969289,1,73,71,1,0,,71,
36,96,128,-128,-64,16.0,1,0.992676,1,17,16,1,0,,16,
36,96,128,-128,0,16.0,1,0.963211,1,88,86,2,0,,86,
36,96,128,-128,16,16.0,1,0.962808,1,89,87,2,0,,87,
36,96,128,-128,64,16.0,1,0.980843,1,45,43,1,0,,43,
36,96,128,-128,128,16.0,1,0.975858,1,57,55,1,0,,55,
36,96,128,0,-64,0.0,1,0.964017,1,86,43,1,0,,43,
36,96,128,0,0,0.0,1,0.980843,1,45,43,1,0,,43,
36,96,128,0,16,0.0,1,0.979592,1,48,47,1,0,,47,
36,96,128,0,64,0.0,1,0.964017,1,86,43,1,0,,43,
36,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,128,-64,16.0,1,0.980843,1,45,43,1,0,,43,
36,96,128,128,0,16.0,1,0.963211,1,88,86,2,0,,86,
36,96,128,128,16,16.0,1,0.996971,1,7,7,2,0,,7,
36,96,128,128,64,16.0,1,0.992676,1,17,16,1,0,,16,
36,96,128,128,128,16.0,1,0.996540,1,8,8,1,0,,8,
36,96,128,256,-64,32.0,1,0.980843,1,45,43,1,0,,43,
36,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,256,16,32.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,256,64,32.0,1,0.990968,1,21,21,1,0,,21,
36,96,128,256,128,32.0,1,0.990968,1,21,21,1,0,,21,
36,96,128,384,-64,48.0,1,0.980843,1,45,43,1,0,,43,
36,96,128,384,0,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,384,16,48.0,1,1.000000,1,0,0,1,0,,0,
36,96,128,384,64,48.0,1,0.981679,1,43,43,1,0,,43,
36,96,128,384,128,48.0,1,0.980843,1,45,45,1,0,,45,
36,96,200,-128,-64,25.0,1,0.986301,1,32,32,1,0,,32,
36,96,200,-128,0,25.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,-128,16,25.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,-128,64,25.0,1,0.971332,1,68,66,1,0,,66,
36,96,200,-128,128,25.0,1,0.964824,1,84,82,1,0,,82,
36,96,200,0,-64,0.0,1,0.962004,1,91,46,2,0,,46,
36,96,200,0,0,0.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,0,16,0.0,1,0.978760,1,50,46,2,0,,46,
36,96,200,0,64,0.0,1,0.979592,1,48,46,1,0,,46,
36,96,200,0,128,0.0,1,0.979592,1,48,48,1,0,,48,
36,96,200,128,-64,25.0,1,0.972152,1,66,54,1,0,,54,
36,96,200,128,0,25.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,128,16,25.0,1,0.980843,1,45,43,1,0,,43,
36,96,200,128,64,25.0,1,0.979176,1,49,47,1,0,,47,
36,96,200,128,128,25.0,1,0.980009,1,47,47,1,0,,47,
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
100,96,64,-256,64,48.0,1,0.991479,1,55,53,1,0,,53,
100,96,64,-256,128,48.0,1,0.991787,1,53,51,1,0,,51,
100,96,64,-128,-64,24.0,1,0.996109,1,25,25,1,0,,25,
100,96,64,-128,0,24.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-128,16,24.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,-128,64,24.0,1,0.991479,1,55,53,1,0,,53,
100,96,64,-128,128,24.0,1,0.991787,1,53,51,1,0,,51,
100,96,64,0,-64,0.0,1,0.993018,1,45,45,1,0,,45,
100,96,64,0,0,0.0,1,0.993018,1,45,43,1,0,,43,
100,96,64,0,16,0.0,1,0.992710,1,47,47,2,0,,47,
100,96,64,0,64,0.0,1,0.985981,1,91,46,2,0,,46,
100,96,64,0,128,0.0,1,0.986741,1,86,43,1,0,,43,
100,96,64,128,-64,24.0,1,0.989640,1,67,65,1,0,,65,
100,96,64,128,0,24.0,1,0.993018,1,45,43,1,0,,43,
100,96,64,128,16,24.0,1,1.000000,1,0,0,1,0,,0,
100,96,64,128,64,24.0,1,0.995025,1,32,32,1,0,,32,
100,96,64,128,128,24.0,1,0.996419,1,23,23,1,0,,23,
100,96,64,256,-64,48.0,1,0.989640,1,67,65,1,0,,65,
100,96,64,256,0,48.0,1,0.986436,1,88,86,2,0,,86,
100,96,64,256,16,48.0,1,0.998596,1,9,9,2,0,,9,
100,96,64,256,64,48.0,1,0.994870,1,33,33,1,0,,33,
100,96,64,256,128,48.0,1,0.996264,1,24,24,1,0,,24,
100,96,128,-256,-64,32.0,1,0.996264,1,24,24,1,0,,24,
100,96,128,-256,0,32.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,-256,16,32.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,-256,64,32.0,1,0.990559,1,61,59,1,0,,59,
100,96,128,-256,128,32.0,1,0.988722,1,73,71,1,0,,71,
100,96,128,-128,-64,16.0,1,0.997351,1,17,16,1,0,,16,
100,96,128,-128,0,16.0,1,0.986436,1,88,86,2,0,,86,
100,96,128,-128,16,16.0,1,0.986436,1,88,86,2,0,,86,
100,96,128,-128,64,16.0,1,0.991787,1,53,51,1,0,,51,
100,96,128,-128,128,16.0,1,0.991172,1,57,55,1,0,,55,
100,96,128,0,-64,0.0,1,0.986741,1,86,43,1,0,,43,
100,96,128,0,0,0.0,1,0.993018,1,45,43,1,0,,43,
100,96,128,0,16,0.0,1,0.992556,1,48,47,1,0,,47,
100,96,128,0,64,0.0,1,0.986741,1,86,43,1,0,,43,
100,96,128,0,128,0.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,128,-64,16.0,1,0.991787,1,53,51,1,0,,51,
100,96,128,128,0,16.0,1,0.986436,1,88,86,2,0,,86,
100,96,128,128,16,16.0,1,0.999063,1,6,6,2,0,,6,
100,96,128,128,64,16.0,1,0.997351,1,17,16,1,0,,16,
100,96,128,128,128,16.0,1,0.998752,1,8,8,1,0,,8,
100,96,128,256,-64,32.0,1,0.990559,1,61,59,1,0,,59,
100,96,128,256,0,32.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,256,16,32.0,1,0.999844,1,1,1,2,0,,1,
100,96,128,256,64,32.0,1,0.996264,1,24,24,1,0,,24,
100,96,128,256,128,32.0,1,0.996419,1,23,23,1,0,,23,
100,96,128,384,-64,48.0,1,0.990559,1,61,59,1,0,,59,
100,96,128,384,0,48.0,1,1.000000,1,0,0,1,0,,0,
100,96,128,384,16,48.0,1,0.999688,1,2,2,2,0,,2,
100,96,128,384,64,48.0,1,0.996109,1,25,25,1,0,,25,
100,96,128,384,128,48.0,1,0.996574,1,22,22,1,0,,22,
100,96,200,-128,-64,25.0,1,0.995025,1,32,32,1,0,,32,
100,96,200,-128,0,25.0,1,0.993018,1,45,43,1,0,,43,
100,96,200,-128,16,25.0,1,0.990252,1,63,61,1,0,,61,
100,96,200,-128,64,25.0,1,0.989487,1,68,66,1,0,,66,
100,96,200,-128,128,25.0,1,0.987045,1,84,82,1,0,,82,
100,96,200,0,-64,0.0,1,0.985981,1,91,46,2,0,,46,
100,96,200,0,0,0.0,1,0.993018,1,45,43,1,0,,43,
100,96,200,0,16,0.0,1,0.992248,1,50,46,2,0,,46,
100,96,200,0,64,0.0,1,0.992556,1,48,46,1,0,,46,
100,96,200,0,128,0.0,1,0.992556,1,48,48,1,0,,48,
100,96,200,128,-64,25.0,1,0.988722,1,73,61,1,0,,61,
100,96,200,128,0,25.0,1,0.993018,1,45,43,1,0,,43,
100,96,200,128,16,25.0,1,0.983254,1,109,79,1,0,,79,
100,96,200,128,64,25.0,1,0.992402,1,49,47,1,0,,47,
100,96,200,128,128,25.0,1,0.992710,1,47,47,1,0,,47,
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
