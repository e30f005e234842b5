# Each bump is fed at its net's M8 and M9 crossings under its 25 um pad.

[power]
sources.VDD = [
  ["M9", 40.136, 25.000],
  ["M9", 40.136, 19.000],
  ["M9", 40.136, 13.000],
  ["M9", 40.136, 7.000],
  ["M9", 32.136, 25.000],
  ["M9", 32.136, 19.000],
  ["M9", 32.136, 13.000],
  ["M9", 32.136, 7.000],
  ["M9", 24.136, 25.000],
  ["M9", 24.136, 19.000],
  ["M9", 24.136, 13.000],
  ["M9", 24.136, 7.000],
  ["M9", 90.136, 73.000],
  ["M9", 90.136, 67.000],
  ["M9", 90.136, 61.000],
  ["M9", 90.136, 55.000],
  ["M9", 82.136, 73.000],
  ["M9", 82.136, 67.000],
  ["M9", 82.136, 61.000],
  ["M9", 82.136, 55.000],
  ["M9", 74.136, 73.000],
  ["M9", 74.136, 67.000],
  ["M9", 74.136, 61.000],
  ["M9", 74.136, 55.000],
  ["M9", 140.136, 25.000],
  ["M9", 140.136, 19.000],
  ["M9", 140.136, 13.000],
  ["M9", 140.136, 7.000],
  ["M9", 132.136, 25.000],
  ["M9", 132.136, 19.000],
  ["M9", 132.136, 13.000],
  ["M9", 132.136, 7.000],
  ["M9", 124.136, 25.000],
  ["M9", 124.136, 19.000],
  ["M9", 124.136, 13.000],
  ["M9", 124.136, 7.000],
  ["M9", 190.136, 73.000],
  ["M9", 190.136, 67.000],
  ["M9", 190.136, 61.000],
  ["M9", 190.136, 55.000],
  ["M9", 182.136, 73.000],
  ["M9", 182.136, 67.000],
  ["M9", 182.136, 61.000],
  ["M9", 182.136, 55.000],
  ["M9", 174.136, 73.000],
  ["M9", 174.136, 67.000],
  ["M9", 174.136, 61.000],
  ["M9", 174.136, 55.000],
  ["M9", 240.136, 25.000],
  ["M9", 240.136, 19.000],
  ["M9", 240.136, 13.000],
  ["M9", 240.136, 7.000],
  ["M9", 232.136, 25.000],
  ["M9", 232.136, 19.000],
  ["M9", 232.136, 13.000],
  ["M9", 232.136, 7.000],
  ["M9", 224.136, 25.000],
  ["M9", 224.136, 19.000],
  ["M9", 224.136, 13.000],
  ["M9", 224.136, 7.000],
  ["M9", 290.136, 73.000],
  ["M9", 290.136, 67.000],
  ["M9", 290.136, 61.000],
  ["M9", 290.136, 55.000],
  ["M9", 282.136, 73.000],
  ["M9", 282.136, 67.000],
  ["M9", 282.136, 61.000],
  ["M9", 282.136, 55.000],
  ["M9", 274.136, 73.000],
  ["M9", 274.136, 67.000],
  ["M9", 274.136, 61.000],
  ["M9", 274.136, 55.000],
  ["M9", 340.136, 25.000],
  ["M9", 340.136, 19.000],
  ["M9", 340.136, 13.000],
  ["M9", 340.136, 7.000],
  ["M9", 332.136, 25.000],
  ["M9", 332.136, 19.000],
  ["M9", 332.136, 13.000],
  ["M9", 332.136, 7.000],
  ["M9", 324.136, 25.000],
  ["M9", 324.136, 19.000],
  ["M9", 324.136, 13.000],
  ["M9", 324.136, 7.000],
  ["M9", 390.136, 73.000],
  ["M9", 390.136, 67.000],
  ["M9", 390.136, 61.000],
  ["M9", 390.136, 55.000],
  ["M9", 382.136, 73.000],
  ["M9", 382.136, 67.000],
  ["M9", 382.136, 61.000],
  ["M9", 382.136, 55.000],
  ["M9", 374.136, 73.000],
  ["M9", 374.136, 67.000],
  ["M9", 374.136, 61.000],
  ["M9", 374.136, 55.000],
  ["M9", 440.136, 25.000],
  ["M9", 440.136, 19.000],
  ["M9", 440.136, 13.000],
  ["M9", 440.136, 7.000],
  ["M9", 432.136, 25.000],
  ["M9", 432.136, 19.000],
  ["M9", 432.136, 13.000],
  ["M9", 432.136, 7.000],
  ["M9", 424.136, 25.000],
  ["M9", 424.136, 19.000],
  ["M9", 424.136, 13.000],
  ["M9", 424.136, 7.000],
  ["M9", 490.136, 73.000],
  ["M9", 490.136, 67.000],
  ["M9", 490.136, 61.000],
  ["M9", 490.136, 55.000],
  ["M9", 482.136, 73.000],
  ["M9", 482.136, 67.000],
  ["M9", 482.136, 61.000],
  ["M9", 482.136, 55.000],
  ["M9", 474.136, 73.000],
  ["M9", 474.136, 67.000],
  ["M9", 474.136, 61.000],
  ["M9", 474.136, 55.000],
  ["M9", 540.136, 25.000],
  ["M9", 540.136, 19.000],
  ["M9", 540.136, 13.000],
  ["M9", 540.136, 7.000],
  ["M9", 532.136, 25.000],
  ["M9", 532.136, 19.000],
  ["M9", 532.136, 13.000],
  ["M9", 532.136, 7.000],
  ["M9", 524.136, 25.000],
  ["M9", 524.136, 19.000],
  ["M9", 524.136, 13.000],
  ["M9", 524.136, 7.000],
  ["M9", 590.136, 73.000],
  ["M9", 590.136, 67.000],
  ["M9", 590.136, 61.000],
  ["M9", 590.136, 55.000],
  ["M9", 582.136, 73.000],
  ["M9", 582.136, 67.000],
  ["M9", 582.136, 61.000],
  ["M9", 582.136, 55.000],
  ["M9", 574.136, 73.000],
  ["M9", 574.136, 67.000],
  ["M9", 574.136, 61.000],
  ["M9", 574.136, 55.000],
  ["M9", 640.136, 25.000],
  ["M9", 640.136, 19.000],
  ["M9", 640.136, 13.000],
  ["M9", 640.136, 7.000],
  ["M9", 632.136, 25.000],
  ["M9", 632.136, 19.000],
  ["M9", 632.136, 13.000],
  ["M9", 632.136, 7.000],
  ["M9", 624.136, 25.000],
  ["M9", 624.136, 19.000],
  ["M9", 624.136, 13.000],
  ["M9", 624.136, 7.000],
  ["M9", 690.136, 73.000],
  ["M9", 690.136, 67.000],
  ["M9", 690.136, 61.000],
  ["M9", 690.136, 55.000],
  ["M9", 682.136, 73.000],
  ["M9", 682.136, 67.000],
  ["M9", 682.136, 61.000],
  ["M9", 682.136, 55.000],
  ["M9", 674.136, 73.000],
  ["M9", 674.136, 67.000],
  ["M9", 674.136, 61.000],
  ["M9", 674.136, 55.000],
  ["M9", 740.136, 25.000],
  ["M9", 740.136, 19.000],
  ["M9", 740.136, 13.000],
  ["M9", 740.136, 7.000],
  ["M9", 732.136, 25.000],
  ["M9", 732.136, 19.000],
  ["M9", 732.136, 13.000],
  ["M9", 732.136, 7.000],
  ["M9", 724.136, 25.000],
  ["M9", 724.136, 19.000],
  ["M9", 724.136, 13.000],
  ["M9", 724.136, 7.000],
  ["M9", 790.136, 73.000],
  ["M9", 790.136, 67.000],
  ["M9", 790.136, 61.000],
  ["M9", 790.136, 55.000],
  ["M9", 782.136, 73.000],
  ["M9", 782.136, 67.000],
  ["M9", 782.136, 61.000],
  ["M9", 782.136, 55.000],
  ["M9", 774.136, 73.000],
  ["M9", 774.136, 67.000],
  ["M9", 774.136, 61.000],
  ["M9", 774.136, 55.000],
  ["M9", 840.136, 25.000],
  ["M9", 840.136, 19.000],
  ["M9", 840.136, 13.000],
  ["M9", 840.136, 7.000],
  ["M9", 832.136, 25.000],
  ["M9", 832.136, 19.000],
  ["M9", 832.136, 13.000],
  ["M9", 832.136, 7.000],
  ["M9", 824.136, 25.000],
  ["M9", 824.136, 19.000],
  ["M9", 824.136, 13.000],
  ["M9", 824.136, 7.000],
  ["M9", 890.136, 73.000],
  ["M9", 890.136, 67.000],
  ["M9", 890.136, 61.000],
  ["M9", 890.136, 55.000],
  ["M9", 882.136, 73.000],
  ["M9", 882.136, 67.000],
  ["M9", 882.136, 61.000],
  ["M9", 882.136, 55.000],
  ["M9", 874.136, 73.000],
  ["M9", 874.136, 67.000],
  ["M9", 874.136, 61.000],
  ["M9", 874.136, 55.000],
  ["M9", 940.136, 25.000],
  ["M9", 940.136, 19.000],
  ["M9", 940.136, 13.000],
  ["M9", 940.136, 7.000],
  ["M9", 932.136, 25.000],
  ["M9", 932.136, 19.000],
  ["M9", 932.136, 13.000],
  ["M9", 932.136, 7.000],
  ["M9", 924.136, 25.000],
  ["M9", 924.136, 19.000],
  ["M9", 924.136, 13.000],
  ["M9", 924.136, 7.000],
  ["M9", 990.136, 73.000],
  ["M9", 990.136, 67.000],
  ["M9", 990.136, 61.000],
  ["M9", 990.136, 55.000],
  ["M9", 982.136, 73.000],
  ["M9", 982.136, 67.000],
  ["M9", 982.136, 61.000],
  ["M9", 982.136, 55.000],
  ["M9", 974.136, 73.000],
  ["M9", 974.136, 67.000],
  ["M9", 974.136, 61.000],
  ["M9", 974.136, 55.000],
  ["M9", 1040.136, 25.000],
  ["M9", 1040.136, 19.000],
  ["M9", 1040.136, 13.000],
  ["M9", 1040.136, 7.000],
  ["M9", 1032.136, 25.000],
  ["M9", 1032.136, 19.000],
  ["M9", 1032.136, 13.000],
  ["M9", 1032.136, 7.000],
  ["M9", 1024.136, 25.000],
  ["M9", 1024.136, 19.000],
  ["M9", 1024.136, 13.000],
  ["M9", 1024.136, 7.000],
  ["M9", 1090.136, 73.000],
  ["M9", 1090.136, 67.000],
  ["M9", 1090.136, 61.000],
  ["M9", 1090.136, 55.000],
  ["M9", 1082.136, 73.000],
  ["M9", 1082.136, 67.000],
  ["M9", 1082.136, 61.000],
  ["M9", 1082.136, 55.000],
  ["M9", 1074.136, 73.000],
  ["M9", 1074.136, 67.000],
  ["M9", 1074.136, 61.000],
  ["M9", 1074.136, 55.000],
  ["M9", 1140.136, 25.000],
  ["M9", 1140.136, 19.000],
  ["M9", 1140.136, 13.000],
  ["M9", 1140.136, 7.000],
  ["M9", 1132.136, 25.000],
  ["M9", 1132.136, 19.000],
  ["M9", 1132.136, 13.000],
  ["M9", 1132.136, 7.000],
  ["M9", 1124.136, 25.000],
  ["M9", 1124.136, 19.000],
  ["M9", 1124.136, 13.000],
  ["M9", 1124.136, 7.000],
  ["M9", 1190.136, 73.000],
  ["M9", 1190.136, 67.000],
  ["M9", 1190.136, 61.000],
  ["M9", 1190.136, 55.000],
  ["M9", 1182.136, 73.000],
  ["M9", 1182.136, 67.000],
  ["M9", 1182.136, 61.000],
  ["M9", 1182.136, 55.000],
  ["M9", 1174.136, 73.000],
  ["M9", 1174.136, 67.000],
  ["M9", 1174.136, 61.000],
  ["M9", 1174.136, 55.000],
  ["M9", 1240.136, 25.000],
  ["M9", 1240.136, 19.000],
  ["M9", 1240.136, 13.000],
  ["M9", 1240.136, 7.000],
  ["M9", 1232.136, 25.000],
  ["M9", 1232.136, 19.000],
  ["M9", 1232.136, 13.000],
  ["M9", 1232.136, 7.000],
  ["M9", 1224.136, 25.000],
  ["M9", 1224.136, 19.000],
  ["M9", 1224.136, 13.000],
  ["M9", 1224.136, 7.000],
  ["M9", 1290.136, 73.000],
  ["M9", 1290.136, 67.000],
  ["M9", 1290.136, 61.000],
  ["M9", 1290.136, 55.000],
  ["M9", 1282.136, 73.000],
  ["M9", 1282.136, 67.000],
  ["M9", 1282.136, 61.000],
  ["M9", 1282.136, 55.000],
  ["M9", 1274.136, 73.000],
  ["M9", 1274.136, 67.000],
  ["M9", 1274.136, 61.000],
  ["M9", 1274.136, 55.000],
  ["M9", 1340.136, 25.000],
  ["M9", 1340.136, 19.000],
  ["M9", 1340.136, 13.000],
  ["M9", 1340.136, 7.000],
  ["M9", 1332.136, 25.000],
  ["M9", 1332.136, 19.000],
  ["M9", 1332.136, 13.000],
  ["M9", 1332.136, 7.000],
  ["M9", 1324.136, 25.000],
  ["M9", 1324.136, 19.000],
  ["M9", 1324.136, 13.000],
  ["M9", 1324.136, 7.000],
  ["M9", 1390.136, 73.000],
  ["M9", 1390.136, 67.000],
  ["M9", 1390.136, 61.000],
  ["M9", 1390.136, 55.000],
  ["M9", 1382.136, 73.000],
  ["M9", 1382.136, 67.000],
  ["M9", 1382.136, 61.000],
  ["M9", 1382.136, 55.000],
  ["M9", 1374.136, 73.000],
  ["M9", 1374.136, 67.000],
  ["M9", 1374.136, 61.000],
  ["M9", 1374.136, 55.000],
  ["M9", 1440.136, 25.000],
  ["M9", 1440.136, 19.000],
  ["M9", 1440.136, 13.000],
  ["M9", 1440.136, 7.000],
  ["M9", 1432.136, 25.000],
  ["M9", 1432.136, 19.000],
  ["M9", 1432.136, 13.000],
  ["M9", 1432.136, 7.000],
  ["M9", 1424.136, 25.000],
  ["M9", 1424.136, 19.000],
  ["M9", 1424.136, 13.000],
  ["M9", 1424.136, 7.000],
  ["M9", 1490.136, 73.000],
  ["M9", 1490.136, 67.000],
  ["M9", 1490.136, 61.000],
  ["M9", 1490.136, 55.000],
  ["M9", 1482.136, 73.000],
  ["M9", 1482.136, 67.000],
  ["M9", 1482.136, 61.000],
  ["M9", 1482.136, 55.000],
  ["M9", 1474.136, 73.000],
  ["M9", 1474.136, 67.000],
  ["M9", 1474.136, 61.000],
  ["M9", 1474.136, 55.000],
  ["M9", 1540.136, 25.000],
  ["M9", 1540.136, 19.000],
  ["M9", 1540.136, 13.000],
  ["M9", 1540.136, 7.000],
  ["M9", 1532.136, 25.000],
  ["M9", 1532.136, 19.000],
  ["M9", 1532.136, 13.000],
  ["M9", 1532.136, 7.000],
  ["M9", 1524.136, 25.000],
  ["M9", 1524.136, 19.000],
  ["M9", 1524.136, 13.000],
  ["M9", 1524.136, 7.000],
  ["M9", 1590.136, 73.000],
  ["M9", 1590.136, 67.000],
  ["M9", 1590.136, 61.000],
  ["M9", 1590.136, 55.000],
  ["M9", 1582.136, 73.000],
  ["M9", 1582.136, 67.000],
  ["M9", 1582.136, 61.000],
  ["M9", 1582.136, 55.000],
  ["M9", 1574.136, 73.000],
  ["M9", 1574.136, 67.000],
  ["M9", 1574.136, 61.000],
  ["M9", 1574.136, 55.000],
]
sources.VSS = [
  ["M9", 44.136, 76.000],
  ["M9", 44.136, 70.000],
  ["M9", 44.136, 64.000],
  ["M9", 44.136, 58.000],
  ["M9", 44.136, 52.000],
  ["M9", 36.136, 76.000],
  ["M9", 36.136, 70.000],
  ["M9", 36.136, 64.000],
  ["M9", 36.136, 58.000],
  ["M9", 36.136, 52.000],
  ["M9", 28.136, 76.000],
  ["M9", 28.136, 70.000],
  ["M9", 28.136, 64.000],
  ["M9", 28.136, 58.000],
  ["M9", 28.136, 52.000],
  ["M9", 94.136, 22.000],
  ["M9", 94.136, 16.000],
  ["M9", 94.136, 10.000],
  ["M9", 94.136, 4.000],
  ["M9", 86.136, 22.000],
  ["M9", 86.136, 16.000],
  ["M9", 86.136, 10.000],
  ["M9", 86.136, 4.000],
  ["M9", 78.136, 22.000],
  ["M9", 78.136, 16.000],
  ["M9", 78.136, 10.000],
  ["M9", 78.136, 4.000],
  ["M9", 144.136, 76.000],
  ["M9", 144.136, 70.000],
  ["M9", 144.136, 64.000],
  ["M9", 144.136, 58.000],
  ["M9", 144.136, 52.000],
  ["M9", 136.136, 76.000],
  ["M9", 136.136, 70.000],
  ["M9", 136.136, 64.000],
  ["M9", 136.136, 58.000],
  ["M9", 136.136, 52.000],
  ["M9", 128.136, 76.000],
  ["M9", 128.136, 70.000],
  ["M9", 128.136, 64.000],
  ["M9", 128.136, 58.000],
  ["M9", 128.136, 52.000],
  ["M9", 194.136, 22.000],
  ["M9", 194.136, 16.000],
  ["M9", 194.136, 10.000],
  ["M9", 194.136, 4.000],
  ["M9", 186.136, 22.000],
  ["M9", 186.136, 16.000],
  ["M9", 186.136, 10.000],
  ["M9", 186.136, 4.000],
  ["M9", 178.136, 22.000],
  ["M9", 178.136, 16.000],
  ["M9", 178.136, 10.000],
  ["M9", 178.136, 4.000],
  ["M9", 244.136, 76.000],
  ["M9", 244.136, 70.000],
  ["M9", 244.136, 64.000],
  ["M9", 244.136, 58.000],
  ["M9", 244.136, 52.000],
  ["M9", 236.136, 76.000],
  ["M9", 236.136, 70.000],
  ["M9", 236.136, 64.000],
  ["M9", 236.136, 58.000],
  ["M9", 236.136, 52.000],
  ["M9", 228.136, 76.000],
  ["M9", 228.136, 70.000],
  ["M9", 228.136, 64.000],
  ["M9", 228.136, 58.000],
  ["M9", 228.136, 52.000],
  ["M9", 294.136, 22.000],
  ["M9", 294.136, 16.000],
  ["M9", 294.136, 10.000],
  ["M9", 294.136, 4.000],
  ["M9", 286.136, 22.000],
  ["M9", 286.136, 16.000],
  ["M9", 286.136, 10.000],
  ["M9", 286.136, 4.000],
  ["M9", 278.136, 22.000],
  ["M9", 278.136, 16.000],
  ["M9", 278.136, 10.000],
  ["M9", 278.136, 4.000],
  ["M9", 344.136, 76.000],
  ["M9", 344.136, 70.000],
  ["M9", 344.136, 64.000],
  ["M9", 344.136, 58.000],
  ["M9", 344.136, 52.000],
  ["M9", 336.136, 76.000],
  ["M9", 336.136, 70.000],
  ["M9", 336.136, 64.000],
  ["M9", 336.136, 58.000],
  ["M9", 336.136, 52.000],
  ["M9", 328.136, 76.000],
  ["M9", 328.136, 70.000],
  ["M9", 328.136, 64.000],
  ["M9", 328.136, 58.000],
  ["M9", 328.136, 52.000],
  ["M9", 394.136, 22.000],
  ["M9", 394.136, 16.000],
  ["M9", 394.136, 10.000],
  ["M9", 394.136, 4.000],
  ["M9", 386.136, 22.000],
  ["M9", 386.136, 16.000],
  ["M9", 386.136, 10.000],
  ["M9", 386.136, 4.000],
  ["M9", 378.136, 22.000],
  ["M9", 378.136, 16.000],
  ["M9", 378.136, 10.000],
  ["M9", 378.136, 4.000],
  ["M9", 444.136, 76.000],
  ["M9", 444.136, 70.000],
  ["M9", 444.136, 64.000],
  ["M9", 444.136, 58.000],
  ["M9", 444.136, 52.000],
  ["M9", 436.136, 76.000],
  ["M9", 436.136, 70.000],
  ["M9", 436.136, 64.000],
  ["M9", 436.136, 58.000],
  ["M9", 436.136, 52.000],
  ["M9", 428.136, 76.000],
  ["M9", 428.136, 70.000],
  ["M9", 428.136, 64.000],
  ["M9", 428.136, 58.000],
  ["M9", 428.136, 52.000],
  ["M9", 494.136, 22.000],
  ["M9", 494.136, 16.000],
  ["M9", 494.136, 10.000],
  ["M9", 494.136, 4.000],
  ["M9", 486.136, 22.000],
  ["M9", 486.136, 16.000],
  ["M9", 486.136, 10.000],
  ["M9", 486.136, 4.000],
  ["M9", 478.136, 22.000],
  ["M9", 478.136, 16.000],
  ["M9", 478.136, 10.000],
  ["M9", 478.136, 4.000],
  ["M9", 544.136, 76.000],
  ["M9", 544.136, 70.000],
  ["M9", 544.136, 64.000],
  ["M9", 544.136, 58.000],
  ["M9", 544.136, 52.000],
  ["M9", 536.136, 76.000],
  ["M9", 536.136, 70.000],
  ["M9", 536.136, 64.000],
  ["M9", 536.136, 58.000],
  ["M9", 536.136, 52.000],
  ["M9", 528.136, 76.000],
  ["M9", 528.136, 70.000],
  ["M9", 528.136, 64.000],
  ["M9", 528.136, 58.000],
  ["M9", 528.136, 52.000],
  ["M9", 594.136, 22.000],
  ["M9", 594.136, 16.000],
  ["M9", 594.136, 10.000],
  ["M9", 594.136, 4.000],
  ["M9", 586.136, 22.000],
  ["M9", 586.136, 16.000],
  ["M9", 586.136, 10.000],
  ["M9", 586.136, 4.000],
  ["M9", 578.136, 22.000],
  ["M9", 578.136, 16.000],
  ["M9", 578.136, 10.000],
  ["M9", 578.136, 4.000],
  ["M9", 644.136, 76.000],
  ["M9", 644.136, 70.000],
  ["M9", 644.136, 64.000],
  ["M9", 644.136, 58.000],
  ["M9", 644.136, 52.000],
  ["M9", 636.136, 76.000],
  ["M9", 636.136, 70.000],
  ["M9", 636.136, 64.000],
  ["M9", 636.136, 58.000],
  ["M9", 636.136, 52.000],
  ["M9", 628.136, 76.000],
  ["M9", 628.136, 70.000],
  ["M9", 628.136, 64.000],
  ["M9", 628.136, 58.000],
  ["M9", 628.136, 52.000],
  ["M9", 694.136, 22.000],
  ["M9", 694.136, 16.000],
  ["M9", 694.136, 10.000],
  ["M9", 694.136, 4.000],
  ["M9", 686.136, 22.000],
  ["M9", 686.136, 16.000],
  ["M9", 686.136, 10.000],
  ["M9", 686.136, 4.000],
  ["M9", 678.136, 22.000],
  ["M9", 678.136, 16.000],
  ["M9", 678.136, 10.000],
  ["M9", 678.136, 4.000],
  ["M9", 744.136, 76.000],
  ["M9", 744.136, 70.000],
  ["M9", 744.136, 64.000],
  ["M9", 744.136, 58.000],
  ["M9", 744.136, 52.000],
  ["M9", 736.136, 76.000],
  ["M9", 736.136, 70.000],
  ["M9", 736.136, 64.000],
  ["M9", 736.136, 58.000],
  ["M9", 736.136, 52.000],
  ["M9", 728.136, 76.000],
  ["M9", 728.136, 70.000],
  ["M9", 728.136, 64.000],
  ["M9", 728.136, 58.000],
  ["M9", 728.136, 52.000],
  ["M9", 794.136, 22.000],
  ["M9", 794.136, 16.000],
  ["M9", 794.136, 10.000],
  ["M9", 794.136, 4.000],
  ["M9", 786.136, 22.000],
  ["M9", 786.136, 16.000],
  ["M9", 786.136, 10.000],
  ["M9", 786.136, 4.000],
  ["M9", 778.136, 22.000],
  ["M9", 778.136, 16.000],
  ["M9", 778.136, 10.000],
  ["M9", 778.136, 4.000],
  ["M9", 844.136, 76.000],
  ["M9", 844.136, 70.000],
  ["M9", 844.136, 64.000],
  ["M9", 844.136, 58.000],
  ["M9", 844.136, 52.000],
  ["M9", 836.136, 76.000],
  ["M9", 836.136, 70.000],
  ["M9", 836.136, 64.000],
  ["M9", 836.136, 58.000],
  ["M9", 836.136, 52.000],
  ["M9", 828.136, 76.000],
  ["M9", 828.136, 70.000],
  ["M9", 828.136, 64.000],
  ["M9", 828.136, 58.000],
  ["M9", 828.136, 52.000],
  ["M9", 894.136, 22.000],
  ["M9", 894.136, 16.000],
  ["M9", 894.136, 10.000],
  ["M9", 894.136, 4.000],
  ["M9", 886.136, 22.000],
  ["M9", 886.136, 16.000],
  ["M9", 886.136, 10.000],
  ["M9", 886.136, 4.000],
  ["M9", 878.136, 22.000],
  ["M9", 878.136, 16.000],
  ["M9", 878.136, 10.000],
  ["M9", 878.136, 4.000],
  ["M9", 944.136, 76.000],
  ["M9", 944.136, 70.000],
  ["M9", 944.136, 64.000],
  ["M9", 944.136, 58.000],
  ["M9", 944.136, 52.000],
  ["M9", 936.136, 76.000],
  ["M9", 936.136, 70.000],
  ["M9", 936.136, 64.000],
  ["M9", 936.136, 58.000],
  ["M9", 936.136, 52.000],
  ["M9", 928.136, 76.000],
  ["M9", 928.136, 70.000],
  ["M9", 928.136, 64.000],
  ["M9", 928.136, 58.000],
  ["M9", 928.136, 52.000],
  ["M9", 994.136, 22.000],
  ["M9", 994.136, 16.000],
  ["M9", 994.136, 10.000],
  ["M9", 994.136, 4.000],
  ["M9", 986.136, 22.000],
  ["M9", 986.136, 16.000],
  ["M9", 986.136, 10.000],
  ["M9", 986.136, 4.000],
  ["M9", 978.136, 22.000],
  ["M9", 978.136, 16.000],
  ["M9", 978.136, 10.000],
  ["M9", 978.136, 4.000],
  ["M9", 1044.136, 76.000],
  ["M9", 1044.136, 70.000],
  ["M9", 1044.136, 64.000],
  ["M9", 1044.136, 58.000],
  ["M9", 1044.136, 52.000],
  ["M9", 1036.136, 76.000],
  ["M9", 1036.136, 70.000],
  ["M9", 1036.136, 64.000],
  ["M9", 1036.136, 58.000],
  ["M9", 1036.136, 52.000],
  ["M9", 1028.136, 76.000],
  ["M9", 1028.136, 70.000],
  ["M9", 1028.136, 64.000],
  ["M9", 1028.136, 58.000],
  ["M9", 1028.136, 52.000],
  ["M9", 1094.136, 22.000],
  ["M9", 1094.136, 16.000],
  ["M9", 1094.136, 10.000],
  ["M9", 1094.136, 4.000],
  ["M9", 1086.136, 22.000],
  ["M9", 1086.136, 16.000],
  ["M9", 1086.136, 10.000],
  ["M9", 1086.136, 4.000],
  ["M9", 1078.136, 22.000],
  ["M9", 1078.136, 16.000],
  ["M9", 1078.136, 10.000],
  ["M9", 1078.136, 4.000],
  ["M9", 1144.136, 76.000],
  ["M9", 1144.136, 70.000],
  ["M9", 1144.136, 64.000],
  ["M9", 1144.136, 58.000],
  ["M9", 1144.136, 52.000],
  ["M9", 1136.136, 76.000],
  ["M9", 1136.136, 70.000],
  ["M9", 1136.136, 64.000],
  ["M9", 1136.136, 58.000],
  ["M9", 1136.136, 52.000],
  ["M9", 1128.136, 76.000],
  ["M9", 1128.136, 70.000],
  ["M9", 1128.136, 64.000],
  ["M9", 1128.136, 58.000],
  ["M9", 1128.136, 52.000],
  ["M9", 1194.136, 22.000],
  ["M9", 1194.136, 16.000],
  ["M9", 1194.136, 10.000],
  ["M9", 1194.136, 4.000],
  ["M9", 1186.136, 22.000],
  ["M9", 1186.136, 16.000],
  ["M9", 1186.136, 10.000],
  ["M9", 1186.136, 4.000],
  ["M9", 1178.136, 22.000],
  ["M9", 1178.136, 16.000],
  ["M9", 1178.136, 10.000],
  ["M9", 1178.136, 4.000],
  ["M9", 1244.136, 76.000],
  ["M9", 1244.136, 70.000],
  ["M9", 1244.136, 64.000],
  ["M9", 1244.136, 58.000],
  ["M9", 1244.136, 52.000],
  ["M9", 1236.136, 76.000],
  ["M9", 1236.136, 70.000],
  ["M9", 1236.136, 64.000],
  ["M9", 1236.136, 58.000],
  ["M9", 1236.136, 52.000],
  ["M9", 1228.136, 76.000],
  ["M9", 1228.136, 70.000],
  ["M9", 1228.136, 64.000],
  ["M9", 1228.136, 58.000],
  ["M9", 1228.136, 52.000],
  ["M9", 1294.136, 22.000],
  ["M9", 1294.136, 16.000],
  ["M9", 1294.136, 10.000],
  ["M9", 1294.136, 4.000],
  ["M9", 1286.136, 22.000],
  ["M9", 1286.136, 16.000],
  ["M9", 1286.136, 10.000],
  ["M9", 1286.136, 4.000],
  ["M9", 1278.136, 22.000],
  ["M9", 1278.136, 16.000],
  ["M9", 1278.136, 10.000],
  ["M9", 1278.136, 4.000],
  ["M9", 1344.136, 76.000],
  ["M9", 1344.136, 70.000],
  ["M9", 1344.136, 64.000],
  ["M9", 1344.136, 58.000],
  ["M9", 1344.136, 52.000],
  ["M9", 1336.136, 76.000],
  ["M9", 1336.136, 70.000],
  ["M9", 1336.136, 64.000],
  ["M9", 1336.136, 58.000],
  ["M9", 1336.136, 52.000],
  ["M9", 1328.136, 76.000],
  ["M9", 1328.136, 70.000],
  ["M9", 1328.136, 64.000],
  ["M9", 1328.136, 58.000],
  ["M9", 1328.136, 52.000],
  ["M9", 1394.136, 22.000],
  ["M9", 1394.136, 16.000],
  ["M9", 1394.136, 10.000],
  ["M9", 1394.136, 4.000],
  ["M9", 1386.136, 22.000],
  ["M9", 1386.136, 16.000],
  ["M9", 1386.136, 10.000],
  ["M9", 1386.136, 4.000],
  ["M9", 1378.136, 22.000],
  ["M9", 1378.136, 16.000],
  ["M9", 1378.136, 10.000],
  ["M9", 1378.136, 4.000],
  ["M9", 1444.136, 76.000],
  ["M9", 1444.136, 70.000],
  ["M9", 1444.136, 64.000],
  ["M9", 1444.136, 58.000],
  ["M9", 1444.136, 52.000],
  ["M9", 1436.136, 76.000],
  ["M9", 1436.136, 70.000],
  ["M9", 1436.136, 64.000],
  ["M9", 1436.136, 58.000],
  ["M9", 1436.136, 52.000],
  ["M9", 1428.136, 76.000],
  ["M9", 1428.136, 70.000],
  ["M9", 1428.136, 64.000],
  ["M9", 1428.136, 58.000],
  ["M9", 1428.136, 52.000],
  ["M9", 1494.136, 22.000],
  ["M9", 1494.136, 16.000],
  ["M9", 1494.136, 10.000],
  ["M9", 1494.136, 4.000],
  ["M9", 1486.136, 22.000],
  ["M9", 1486.136, 16.000],
  ["M9", 1486.136, 10.000],
  ["M9", 1486.136, 4.000],
  ["M9", 1478.136, 22.000],
  ["M9", 1478.136, 16.000],
  ["M9", 1478.136, 10.000],
  ["M9", 1478.136, 4.000],
  ["M9", 1544.136, 76.000],
  ["M9", 1544.136, 70.000],
  ["M9", 1544.136, 64.000],
  ["M9", 1544.136, 58.000],
  ["M9", 1544.136, 52.000],
  ["M9", 1536.136, 76.000],
  ["M9", 1536.136, 70.000],
  ["M9", 1536.136, 64.000],
  ["M9", 1536.136, 58.000],
  ["M9", 1536.136, 52.000],
  ["M9", 1528.136, 76.000],
  ["M9", 1528.136, 70.000],
  ["M9", 1528.136, 64.000],
  ["M9", 1528.136, 58.000],
  ["M9", 1528.136, 52.000],
  ["M9", 1594.136, 22.000],
  ["M9", 1594.136, 16.000],
  ["M9", 1594.136, 10.000],
  ["M9", 1594.136, 4.000],
  ["M9", 1586.136, 22.000],
  ["M9", 1586.136, 16.000],
  ["M9", 1586.136, 10.000],
  ["M9", 1586.136, 4.000],
  ["M9", 1578.136, 22.000],
  ["M9", 1578.136, 16.000],
  ["M9", 1578.136, 10.000],
  ["M9", 1578.136, 4.000],
]
