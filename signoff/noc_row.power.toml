# Each bump is fed at its net's M8 and M9 crossings under its 25 um pad.

[power]
sources.VDD = [
  ["M9", 40.032, 19.000],
  ["M9", 40.032, 13.000],
  ["M9", 40.032, 7.000],
  ["M9", 40.032, 1.000],
  ["M9", 32.032, 19.000],
  ["M9", 32.032, 13.000],
  ["M9", 32.032, 7.000],
  ["M9", 32.032, 1.000],
  ["M9", 24.032, 19.000],
  ["M9", 24.032, 13.000],
  ["M9", 24.032, 7.000],
  ["M9", 24.032, 1.000],
  ["M9", 90.032, 67.000],
  ["M9", 90.032, 61.000],
  ["M9", 90.032, 55.000],
  ["M9", 90.032, 49.000],
  ["M9", 82.032, 67.000],
  ["M9", 82.032, 61.000],
  ["M9", 82.032, 55.000],
  ["M9", 82.032, 49.000],
  ["M9", 74.032, 67.000],
  ["M9", 74.032, 61.000],
  ["M9", 74.032, 55.000],
  ["M9", 74.032, 49.000],
  ["M9", 140.032, 19.000],
  ["M9", 140.032, 13.000],
  ["M9", 140.032, 7.000],
  ["M9", 140.032, 1.000],
  ["M9", 132.032, 19.000],
  ["M9", 132.032, 13.000],
  ["M9", 132.032, 7.000],
  ["M9", 132.032, 1.000],
  ["M9", 124.032, 19.000],
  ["M9", 124.032, 13.000],
  ["M9", 124.032, 7.000],
  ["M9", 124.032, 1.000],
  ["M9", 190.032, 67.000],
  ["M9", 190.032, 61.000],
  ["M9", 190.032, 55.000],
  ["M9", 190.032, 49.000],
  ["M9", 182.032, 67.000],
  ["M9", 182.032, 61.000],
  ["M9", 182.032, 55.000],
  ["M9", 182.032, 49.000],
  ["M9", 174.032, 67.000],
  ["M9", 174.032, 61.000],
  ["M9", 174.032, 55.000],
  ["M9", 174.032, 49.000],
  ["M9", 240.032, 19.000],
  ["M9", 240.032, 13.000],
  ["M9", 240.032, 7.000],
  ["M9", 240.032, 1.000],
  ["M9", 232.032, 19.000],
  ["M9", 232.032, 13.000],
  ["M9", 232.032, 7.000],
  ["M9", 232.032, 1.000],
  ["M9", 224.032, 19.000],
  ["M9", 224.032, 13.000],
  ["M9", 224.032, 7.000],
  ["M9", 224.032, 1.000],
  ["M9", 290.032, 67.000],
  ["M9", 290.032, 61.000],
  ["M9", 290.032, 55.000],
  ["M9", 290.032, 49.000],
  ["M9", 282.032, 67.000],
  ["M9", 282.032, 61.000],
  ["M9", 282.032, 55.000],
  ["M9", 282.032, 49.000],
  ["M9", 274.032, 67.000],
  ["M9", 274.032, 61.000],
  ["M9", 274.032, 55.000],
  ["M9", 274.032, 49.000],
  ["M9", 340.032, 19.000],
  ["M9", 340.032, 13.000],
  ["M9", 340.032, 7.000],
  ["M9", 340.032, 1.000],
  ["M9", 332.032, 19.000],
  ["M9", 332.032, 13.000],
  ["M9", 332.032, 7.000],
  ["M9", 332.032, 1.000],
  ["M9", 324.032, 19.000],
  ["M9", 324.032, 13.000],
  ["M9", 324.032, 7.000],
  ["M9", 324.032, 1.000],
  ["M9", 390.032, 67.000],
  ["M9", 390.032, 61.000],
  ["M9", 390.032, 55.000],
  ["M9", 390.032, 49.000],
  ["M9", 382.032, 67.000],
  ["M9", 382.032, 61.000],
  ["M9", 382.032, 55.000],
  ["M9", 382.032, 49.000],
  ["M9", 374.032, 67.000],
  ["M9", 374.032, 61.000],
  ["M9", 374.032, 55.000],
  ["M9", 374.032, 49.000],
  ["M9", 440.032, 19.000],
  ["M9", 440.032, 13.000],
  ["M9", 440.032, 7.000],
  ["M9", 440.032, 1.000],
  ["M9", 432.032, 19.000],
  ["M9", 432.032, 13.000],
  ["M9", 432.032, 7.000],
  ["M9", 432.032, 1.000],
  ["M9", 424.032, 19.000],
  ["M9", 424.032, 13.000],
  ["M9", 424.032, 7.000],
  ["M9", 424.032, 1.000],
  ["M9", 490.032, 67.000],
  ["M9", 490.032, 61.000],
  ["M9", 490.032, 55.000],
  ["M9", 490.032, 49.000],
  ["M9", 482.032, 67.000],
  ["M9", 482.032, 61.000],
  ["M9", 482.032, 55.000],
  ["M9", 482.032, 49.000],
  ["M9", 474.032, 67.000],
  ["M9", 474.032, 61.000],
  ["M9", 474.032, 55.000],
  ["M9", 474.032, 49.000],
  ["M9", 540.032, 19.000],
  ["M9", 540.032, 13.000],
  ["M9", 540.032, 7.000],
  ["M9", 540.032, 1.000],
  ["M9", 532.032, 19.000],
  ["M9", 532.032, 13.000],
  ["M9", 532.032, 7.000],
  ["M9", 532.032, 1.000],
  ["M9", 524.032, 19.000],
  ["M9", 524.032, 13.000],
  ["M9", 524.032, 7.000],
  ["M9", 524.032, 1.000],
  ["M9", 590.032, 67.000],
  ["M9", 590.032, 61.000],
  ["M9", 590.032, 55.000],
  ["M9", 590.032, 49.000],
  ["M9", 582.032, 67.000],
  ["M9", 582.032, 61.000],
  ["M9", 582.032, 55.000],
  ["M9", 582.032, 49.000],
  ["M9", 574.032, 67.000],
  ["M9", 574.032, 61.000],
  ["M9", 574.032, 55.000],
  ["M9", 574.032, 49.000],
  ["M9", 640.032, 19.000],
  ["M9", 640.032, 13.000],
  ["M9", 640.032, 7.000],
  ["M9", 640.032, 1.000],
  ["M9", 632.032, 19.000],
  ["M9", 632.032, 13.000],
  ["M9", 632.032, 7.000],
  ["M9", 632.032, 1.000],
  ["M9", 624.032, 19.000],
  ["M9", 624.032, 13.000],
  ["M9", 624.032, 7.000],
  ["M9", 624.032, 1.000],
  ["M9", 690.032, 67.000],
  ["M9", 690.032, 61.000],
  ["M9", 690.032, 55.000],
  ["M9", 690.032, 49.000],
  ["M9", 682.032, 67.000],
  ["M9", 682.032, 61.000],
  ["M9", 682.032, 55.000],
  ["M9", 682.032, 49.000],
  ["M9", 674.032, 67.000],
  ["M9", 674.032, 61.000],
  ["M9", 674.032, 55.000],
  ["M9", 674.032, 49.000],
  ["M9", 740.032, 19.000],
  ["M9", 740.032, 13.000],
  ["M9", 740.032, 7.000],
  ["M9", 740.032, 1.000],
  ["M9", 732.032, 19.000],
  ["M9", 732.032, 13.000],
  ["M9", 732.032, 7.000],
  ["M9", 732.032, 1.000],
  ["M9", 724.032, 19.000],
  ["M9", 724.032, 13.000],
  ["M9", 724.032, 7.000],
  ["M9", 724.032, 1.000],
  ["M9", 790.032, 67.000],
  ["M9", 790.032, 61.000],
  ["M9", 790.032, 55.000],
  ["M9", 790.032, 49.000],
  ["M9", 782.032, 67.000],
  ["M9", 782.032, 61.000],
  ["M9", 782.032, 55.000],
  ["M9", 782.032, 49.000],
  ["M9", 774.032, 67.000],
  ["M9", 774.032, 61.000],
  ["M9", 774.032, 55.000],
  ["M9", 774.032, 49.000],
  ["M9", 840.032, 19.000],
  ["M9", 840.032, 13.000],
  ["M9", 840.032, 7.000],
  ["M9", 840.032, 1.000],
  ["M9", 832.032, 19.000],
  ["M9", 832.032, 13.000],
  ["M9", 832.032, 7.000],
  ["M9", 832.032, 1.000],
  ["M9", 824.032, 19.000],
  ["M9", 824.032, 13.000],
  ["M9", 824.032, 7.000],
  ["M9", 824.032, 1.000],
  ["M9", 890.032, 67.000],
  ["M9", 890.032, 61.000],
  ["M9", 890.032, 55.000],
  ["M9", 890.032, 49.000],
  ["M9", 882.032, 67.000],
  ["M9", 882.032, 61.000],
  ["M9", 882.032, 55.000],
  ["M9", 882.032, 49.000],
  ["M9", 874.032, 67.000],
  ["M9", 874.032, 61.000],
  ["M9", 874.032, 55.000],
  ["M9", 874.032, 49.000],
  ["M9", 940.032, 19.000],
  ["M9", 940.032, 13.000],
  ["M9", 940.032, 7.000],
  ["M9", 940.032, 1.000],
  ["M9", 932.032, 19.000],
  ["M9", 932.032, 13.000],
  ["M9", 932.032, 7.000],
  ["M9", 932.032, 1.000],
  ["M9", 924.032, 19.000],
  ["M9", 924.032, 13.000],
  ["M9", 924.032, 7.000],
  ["M9", 924.032, 1.000],
  ["M9", 990.032, 67.000],
  ["M9", 990.032, 61.000],
  ["M9", 990.032, 55.000],
  ["M9", 990.032, 49.000],
  ["M9", 982.032, 67.000],
  ["M9", 982.032, 61.000],
  ["M9", 982.032, 55.000],
  ["M9", 982.032, 49.000],
  ["M9", 974.032, 67.000],
  ["M9", 974.032, 61.000],
  ["M9", 974.032, 55.000],
  ["M9", 974.032, 49.000],
  ["M9", 1040.032, 19.000],
  ["M9", 1040.032, 13.000],
  ["M9", 1040.032, 7.000],
  ["M9", 1040.032, 1.000],
  ["M9", 1032.032, 19.000],
  ["M9", 1032.032, 13.000],
  ["M9", 1032.032, 7.000],
  ["M9", 1032.032, 1.000],
  ["M9", 1024.032, 19.000],
  ["M9", 1024.032, 13.000],
  ["M9", 1024.032, 7.000],
  ["M9", 1024.032, 1.000],
  ["M9", 1090.032, 67.000],
  ["M9", 1090.032, 61.000],
  ["M9", 1090.032, 55.000],
  ["M9", 1090.032, 49.000],
  ["M9", 1082.032, 67.000],
  ["M9", 1082.032, 61.000],
  ["M9", 1082.032, 55.000],
  ["M9", 1082.032, 49.000],
  ["M9", 1074.032, 67.000],
  ["M9", 1074.032, 61.000],
  ["M9", 1074.032, 55.000],
  ["M9", 1074.032, 49.000],
  ["M9", 1140.032, 19.000],
  ["M9", 1140.032, 13.000],
  ["M9", 1140.032, 7.000],
  ["M9", 1140.032, 1.000],
  ["M9", 1132.032, 19.000],
  ["M9", 1132.032, 13.000],
  ["M9", 1132.032, 7.000],
  ["M9", 1132.032, 1.000],
  ["M9", 1124.032, 19.000],
  ["M9", 1124.032, 13.000],
  ["M9", 1124.032, 7.000],
  ["M9", 1124.032, 1.000],
  ["M9", 1190.032, 67.000],
  ["M9", 1190.032, 61.000],
  ["M9", 1190.032, 55.000],
  ["M9", 1190.032, 49.000],
  ["M9", 1182.032, 67.000],
  ["M9", 1182.032, 61.000],
  ["M9", 1182.032, 55.000],
  ["M9", 1182.032, 49.000],
  ["M9", 1174.032, 67.000],
  ["M9", 1174.032, 61.000],
  ["M9", 1174.032, 55.000],
  ["M9", 1174.032, 49.000],
  ["M9", 1240.032, 19.000],
  ["M9", 1240.032, 13.000],
  ["M9", 1240.032, 7.000],
  ["M9", 1240.032, 1.000],
  ["M9", 1232.032, 19.000],
  ["M9", 1232.032, 13.000],
  ["M9", 1232.032, 7.000],
  ["M9", 1232.032, 1.000],
  ["M9", 1224.032, 19.000],
  ["M9", 1224.032, 13.000],
  ["M9", 1224.032, 7.000],
  ["M9", 1224.032, 1.000],
  ["M9", 1290.032, 67.000],
  ["M9", 1290.032, 61.000],
  ["M9", 1290.032, 55.000],
  ["M9", 1290.032, 49.000],
  ["M9", 1282.032, 67.000],
  ["M9", 1282.032, 61.000],
  ["M9", 1282.032, 55.000],
  ["M9", 1282.032, 49.000],
  ["M9", 1274.032, 67.000],
  ["M9", 1274.032, 61.000],
  ["M9", 1274.032, 55.000],
  ["M9", 1274.032, 49.000],
  ["M9", 1340.032, 19.000],
  ["M9", 1340.032, 13.000],
  ["M9", 1340.032, 7.000],
  ["M9", 1340.032, 1.000],
  ["M9", 1332.032, 19.000],
  ["M9", 1332.032, 13.000],
  ["M9", 1332.032, 7.000],
  ["M9", 1332.032, 1.000],
  ["M9", 1324.032, 19.000],
  ["M9", 1324.032, 13.000],
  ["M9", 1324.032, 7.000],
  ["M9", 1324.032, 1.000],
  ["M9", 1390.032, 67.000],
  ["M9", 1390.032, 61.000],
  ["M9", 1390.032, 55.000],
  ["M9", 1390.032, 49.000],
  ["M9", 1382.032, 67.000],
  ["M9", 1382.032, 61.000],
  ["M9", 1382.032, 55.000],
  ["M9", 1382.032, 49.000],
  ["M9", 1374.032, 67.000],
  ["M9", 1374.032, 61.000],
  ["M9", 1374.032, 55.000],
  ["M9", 1374.032, 49.000],
  ["M9", 1440.032, 19.000],
  ["M9", 1440.032, 13.000],
  ["M9", 1440.032, 7.000],
  ["M9", 1440.032, 1.000],
  ["M9", 1432.032, 19.000],
  ["M9", 1432.032, 13.000],
  ["M9", 1432.032, 7.000],
  ["M9", 1432.032, 1.000],
  ["M9", 1424.032, 19.000],
  ["M9", 1424.032, 13.000],
  ["M9", 1424.032, 7.000],
  ["M9", 1424.032, 1.000],
  ["M9", 1490.032, 67.000],
  ["M9", 1490.032, 61.000],
  ["M9", 1490.032, 55.000],
  ["M9", 1490.032, 49.000],
  ["M9", 1482.032, 67.000],
  ["M9", 1482.032, 61.000],
  ["M9", 1482.032, 55.000],
  ["M9", 1482.032, 49.000],
  ["M9", 1474.032, 67.000],
  ["M9", 1474.032, 61.000],
  ["M9", 1474.032, 55.000],
  ["M9", 1474.032, 49.000],
  ["M9", 1540.032, 19.000],
  ["M9", 1540.032, 13.000],
  ["M9", 1540.032, 7.000],
  ["M9", 1540.032, 1.000],
  ["M9", 1532.032, 19.000],
  ["M9", 1532.032, 13.000],
  ["M9", 1532.032, 7.000],
  ["M9", 1532.032, 1.000],
  ["M9", 1524.032, 19.000],
  ["M9", 1524.032, 13.000],
  ["M9", 1524.032, 7.000],
  ["M9", 1524.032, 1.000],
  ["M9", 1590.032, 67.000],
  ["M9", 1590.032, 61.000],
  ["M9", 1590.032, 55.000],
  ["M9", 1590.032, 49.000],
  ["M9", 1582.032, 67.000],
  ["M9", 1582.032, 61.000],
  ["M9", 1582.032, 55.000],
  ["M9", 1582.032, 49.000],
  ["M9", 1574.032, 67.000],
  ["M9", 1574.032, 61.000],
  ["M9", 1574.032, 55.000],
  ["M9", 1574.032, 49.000],
  ["M9", 1640.032, 19.000],
  ["M9", 1640.032, 13.000],
  ["M9", 1640.032, 7.000],
  ["M9", 1640.032, 1.000],
  ["M9", 1632.032, 19.000],
  ["M9", 1632.032, 13.000],
  ["M9", 1632.032, 7.000],
  ["M9", 1632.032, 1.000],
  ["M9", 1624.032, 19.000],
  ["M9", 1624.032, 13.000],
  ["M9", 1624.032, 7.000],
  ["M9", 1624.032, 1.000],
]
sources.VSS = [
  ["M9", 44.032, 70.000],
  ["M9", 44.032, 64.000],
  ["M9", 44.032, 58.000],
  ["M9", 44.032, 52.000],
  ["M9", 36.032, 70.000],
  ["M9", 36.032, 64.000],
  ["M9", 36.032, 58.000],
  ["M9", 36.032, 52.000],
  ["M9", 28.032, 70.000],
  ["M9", 28.032, 64.000],
  ["M9", 28.032, 58.000],
  ["M9", 28.032, 52.000],
  ["M9", 94.032, 22.000],
  ["M9", 94.032, 16.000],
  ["M9", 94.032, 10.000],
  ["M9", 94.032, 4.000],
  ["M9", 86.032, 22.000],
  ["M9", 86.032, 16.000],
  ["M9", 86.032, 10.000],
  ["M9", 86.032, 4.000],
  ["M9", 78.032, 22.000],
  ["M9", 78.032, 16.000],
  ["M9", 78.032, 10.000],
  ["M9", 78.032, 4.000],
  ["M9", 144.032, 70.000],
  ["M9", 144.032, 64.000],
  ["M9", 144.032, 58.000],
  ["M9", 144.032, 52.000],
  ["M9", 136.032, 70.000],
  ["M9", 136.032, 64.000],
  ["M9", 136.032, 58.000],
  ["M9", 136.032, 52.000],
  ["M9", 128.032, 70.000],
  ["M9", 128.032, 64.000],
  ["M9", 128.032, 58.000],
  ["M9", 128.032, 52.000],
  ["M9", 194.032, 22.000],
  ["M9", 194.032, 16.000],
  ["M9", 194.032, 10.000],
  ["M9", 194.032, 4.000],
  ["M9", 186.032, 22.000],
  ["M9", 186.032, 16.000],
  ["M9", 186.032, 10.000],
  ["M9", 186.032, 4.000],
  ["M9", 178.032, 22.000],
  ["M9", 178.032, 16.000],
  ["M9", 178.032, 10.000],
  ["M9", 178.032, 4.000],
  ["M9", 244.032, 70.000],
  ["M9", 244.032, 64.000],
  ["M9", 244.032, 58.000],
  ["M9", 244.032, 52.000],
  ["M9", 236.032, 70.000],
  ["M9", 236.032, 64.000],
  ["M9", 236.032, 58.000],
  ["M9", 236.032, 52.000],
  ["M9", 228.032, 70.000],
  ["M9", 228.032, 64.000],
  ["M9", 228.032, 58.000],
  ["M9", 228.032, 52.000],
  ["M9", 294.032, 22.000],
  ["M9", 294.032, 16.000],
  ["M9", 294.032, 10.000],
  ["M9", 294.032, 4.000],
  ["M9", 286.032, 22.000],
  ["M9", 286.032, 16.000],
  ["M9", 286.032, 10.000],
  ["M9", 286.032, 4.000],
  ["M9", 278.032, 22.000],
  ["M9", 278.032, 16.000],
  ["M9", 278.032, 10.000],
  ["M9", 278.032, 4.000],
  ["M9", 344.032, 70.000],
  ["M9", 344.032, 64.000],
  ["M9", 344.032, 58.000],
  ["M9", 344.032, 52.000],
  ["M9", 336.032, 70.000],
  ["M9", 336.032, 64.000],
  ["M9", 336.032, 58.000],
  ["M9", 336.032, 52.000],
  ["M9", 328.032, 70.000],
  ["M9", 328.032, 64.000],
  ["M9", 328.032, 58.000],
  ["M9", 328.032, 52.000],
  ["M9", 394.032, 22.000],
  ["M9", 394.032, 16.000],
  ["M9", 394.032, 10.000],
  ["M9", 394.032, 4.000],
  ["M9", 386.032, 22.000],
  ["M9", 386.032, 16.000],
  ["M9", 386.032, 10.000],
  ["M9", 386.032, 4.000],
  ["M9", 378.032, 22.000],
  ["M9", 378.032, 16.000],
  ["M9", 378.032, 10.000],
  ["M9", 378.032, 4.000],
  ["M9", 444.032, 70.000],
  ["M9", 444.032, 64.000],
  ["M9", 444.032, 58.000],
  ["M9", 444.032, 52.000],
  ["M9", 436.032, 70.000],
  ["M9", 436.032, 64.000],
  ["M9", 436.032, 58.000],
  ["M9", 436.032, 52.000],
  ["M9", 428.032, 70.000],
  ["M9", 428.032, 64.000],
  ["M9", 428.032, 58.000],
  ["M9", 428.032, 52.000],
  ["M9", 494.032, 22.000],
  ["M9", 494.032, 16.000],
  ["M9", 494.032, 10.000],
  ["M9", 494.032, 4.000],
  ["M9", 486.032, 22.000],
  ["M9", 486.032, 16.000],
  ["M9", 486.032, 10.000],
  ["M9", 486.032, 4.000],
  ["M9", 478.032, 22.000],
  ["M9", 478.032, 16.000],
  ["M9", 478.032, 10.000],
  ["M9", 478.032, 4.000],
  ["M9", 544.032, 70.000],
  ["M9", 544.032, 64.000],
  ["M9", 544.032, 58.000],
  ["M9", 544.032, 52.000],
  ["M9", 536.032, 70.000],
  ["M9", 536.032, 64.000],
  ["M9", 536.032, 58.000],
  ["M9", 536.032, 52.000],
  ["M9", 528.032, 70.000],
  ["M9", 528.032, 64.000],
  ["M9", 528.032, 58.000],
  ["M9", 528.032, 52.000],
  ["M9", 594.032, 22.000],
  ["M9", 594.032, 16.000],
  ["M9", 594.032, 10.000],
  ["M9", 594.032, 4.000],
  ["M9", 586.032, 22.000],
  ["M9", 586.032, 16.000],
  ["M9", 586.032, 10.000],
  ["M9", 586.032, 4.000],
  ["M9", 578.032, 22.000],
  ["M9", 578.032, 16.000],
  ["M9", 578.032, 10.000],
  ["M9", 578.032, 4.000],
  ["M9", 644.032, 70.000],
  ["M9", 644.032, 64.000],
  ["M9", 644.032, 58.000],
  ["M9", 644.032, 52.000],
  ["M9", 636.032, 70.000],
  ["M9", 636.032, 64.000],
  ["M9", 636.032, 58.000],
  ["M9", 636.032, 52.000],
  ["M9", 628.032, 70.000],
  ["M9", 628.032, 64.000],
  ["M9", 628.032, 58.000],
  ["M9", 628.032, 52.000],
  ["M9", 694.032, 22.000],
  ["M9", 694.032, 16.000],
  ["M9", 694.032, 10.000],
  ["M9", 694.032, 4.000],
  ["M9", 686.032, 22.000],
  ["M9", 686.032, 16.000],
  ["M9", 686.032, 10.000],
  ["M9", 686.032, 4.000],
  ["M9", 678.032, 22.000],
  ["M9", 678.032, 16.000],
  ["M9", 678.032, 10.000],
  ["M9", 678.032, 4.000],
  ["M9", 744.032, 70.000],
  ["M9", 744.032, 64.000],
  ["M9", 744.032, 58.000],
  ["M9", 744.032, 52.000],
  ["M9", 736.032, 70.000],
  ["M9", 736.032, 64.000],
  ["M9", 736.032, 58.000],
  ["M9", 736.032, 52.000],
  ["M9", 728.032, 70.000],
  ["M9", 728.032, 64.000],
  ["M9", 728.032, 58.000],
  ["M9", 728.032, 52.000],
  ["M9", 794.032, 22.000],
  ["M9", 794.032, 16.000],
  ["M9", 794.032, 10.000],
  ["M9", 794.032, 4.000],
  ["M9", 786.032, 22.000],
  ["M9", 786.032, 16.000],
  ["M9", 786.032, 10.000],
  ["M9", 786.032, 4.000],
  ["M9", 778.032, 22.000],
  ["M9", 778.032, 16.000],
  ["M9", 778.032, 10.000],
  ["M9", 778.032, 4.000],
  ["M9", 844.032, 70.000],
  ["M9", 844.032, 64.000],
  ["M9", 844.032, 58.000],
  ["M9", 844.032, 52.000],
  ["M9", 836.032, 70.000],
  ["M9", 836.032, 64.000],
  ["M9", 836.032, 58.000],
  ["M9", 836.032, 52.000],
  ["M9", 828.032, 70.000],
  ["M9", 828.032, 64.000],
  ["M9", 828.032, 58.000],
  ["M9", 828.032, 52.000],
  ["M9", 894.032, 22.000],
  ["M9", 894.032, 16.000],
  ["M9", 894.032, 10.000],
  ["M9", 894.032, 4.000],
  ["M9", 886.032, 22.000],
  ["M9", 886.032, 16.000],
  ["M9", 886.032, 10.000],
  ["M9", 886.032, 4.000],
  ["M9", 878.032, 22.000],
  ["M9", 878.032, 16.000],
  ["M9", 878.032, 10.000],
  ["M9", 878.032, 4.000],
  ["M9", 944.032, 70.000],
  ["M9", 944.032, 64.000],
  ["M9", 944.032, 58.000],
  ["M9", 944.032, 52.000],
  ["M9", 936.032, 70.000],
  ["M9", 936.032, 64.000],
  ["M9", 936.032, 58.000],
  ["M9", 936.032, 52.000],
  ["M9", 928.032, 70.000],
  ["M9", 928.032, 64.000],
  ["M9", 928.032, 58.000],
  ["M9", 928.032, 52.000],
  ["M9", 994.032, 22.000],
  ["M9", 994.032, 16.000],
  ["M9", 994.032, 10.000],
  ["M9", 994.032, 4.000],
  ["M9", 986.032, 22.000],
  ["M9", 986.032, 16.000],
  ["M9", 986.032, 10.000],
  ["M9", 986.032, 4.000],
  ["M9", 978.032, 22.000],
  ["M9", 978.032, 16.000],
  ["M9", 978.032, 10.000],
  ["M9", 978.032, 4.000],
  ["M9", 1044.032, 70.000],
  ["M9", 1044.032, 64.000],
  ["M9", 1044.032, 58.000],
  ["M9", 1044.032, 52.000],
  ["M9", 1036.032, 70.000],
  ["M9", 1036.032, 64.000],
  ["M9", 1036.032, 58.000],
  ["M9", 1036.032, 52.000],
  ["M9", 1028.032, 70.000],
  ["M9", 1028.032, 64.000],
  ["M9", 1028.032, 58.000],
  ["M9", 1028.032, 52.000],
  ["M9", 1094.032, 22.000],
  ["M9", 1094.032, 16.000],
  ["M9", 1094.032, 10.000],
  ["M9", 1094.032, 4.000],
  ["M9", 1086.032, 22.000],
  ["M9", 1086.032, 16.000],
  ["M9", 1086.032, 10.000],
  ["M9", 1086.032, 4.000],
  ["M9", 1078.032, 22.000],
  ["M9", 1078.032, 16.000],
  ["M9", 1078.032, 10.000],
  ["M9", 1078.032, 4.000],
  ["M9", 1144.032, 70.000],
  ["M9", 1144.032, 64.000],
  ["M9", 1144.032, 58.000],
  ["M9", 1144.032, 52.000],
  ["M9", 1136.032, 70.000],
  ["M9", 1136.032, 64.000],
  ["M9", 1136.032, 58.000],
  ["M9", 1136.032, 52.000],
  ["M9", 1128.032, 70.000],
  ["M9", 1128.032, 64.000],
  ["M9", 1128.032, 58.000],
  ["M9", 1128.032, 52.000],
  ["M9", 1194.032, 22.000],
  ["M9", 1194.032, 16.000],
  ["M9", 1194.032, 10.000],
  ["M9", 1194.032, 4.000],
  ["M9", 1186.032, 22.000],
  ["M9", 1186.032, 16.000],
  ["M9", 1186.032, 10.000],
  ["M9", 1186.032, 4.000],
  ["M9", 1178.032, 22.000],
  ["M9", 1178.032, 16.000],
  ["M9", 1178.032, 10.000],
  ["M9", 1178.032, 4.000],
  ["M9", 1244.032, 70.000],
  ["M9", 1244.032, 64.000],
  ["M9", 1244.032, 58.000],
  ["M9", 1244.032, 52.000],
  ["M9", 1236.032, 70.000],
  ["M9", 1236.032, 64.000],
  ["M9", 1236.032, 58.000],
  ["M9", 1236.032, 52.000],
  ["M9", 1228.032, 70.000],
  ["M9", 1228.032, 64.000],
  ["M9", 1228.032, 58.000],
  ["M9", 1228.032, 52.000],
  ["M9", 1294.032, 22.000],
  ["M9", 1294.032, 16.000],
  ["M9", 1294.032, 10.000],
  ["M9", 1294.032, 4.000],
  ["M9", 1286.032, 22.000],
  ["M9", 1286.032, 16.000],
  ["M9", 1286.032, 10.000],
  ["M9", 1286.032, 4.000],
  ["M9", 1278.032, 22.000],
  ["M9", 1278.032, 16.000],
  ["M9", 1278.032, 10.000],
  ["M9", 1278.032, 4.000],
  ["M9", 1344.032, 70.000],
  ["M9", 1344.032, 64.000],
  ["M9", 1344.032, 58.000],
  ["M9", 1344.032, 52.000],
  ["M9", 1336.032, 70.000],
  ["M9", 1336.032, 64.000],
  ["M9", 1336.032, 58.000],
  ["M9", 1336.032, 52.000],
  ["M9", 1328.032, 70.000],
  ["M9", 1328.032, 64.000],
  ["M9", 1328.032, 58.000],
  ["M9", 1328.032, 52.000],
  ["M9", 1394.032, 22.000],
  ["M9", 1394.032, 16.000],
  ["M9", 1394.032, 10.000],
  ["M9", 1394.032, 4.000],
  ["M9", 1386.032, 22.000],
  ["M9", 1386.032, 16.000],
  ["M9", 1386.032, 10.000],
  ["M9", 1386.032, 4.000],
  ["M9", 1378.032, 22.000],
  ["M9", 1378.032, 16.000],
  ["M9", 1378.032, 10.000],
  ["M9", 1378.032, 4.000],
  ["M9", 1444.032, 70.000],
  ["M9", 1444.032, 64.000],
  ["M9", 1444.032, 58.000],
  ["M9", 1444.032, 52.000],
  ["M9", 1436.032, 70.000],
  ["M9", 1436.032, 64.000],
  ["M9", 1436.032, 58.000],
  ["M9", 1436.032, 52.000],
  ["M9", 1428.032, 70.000],
  ["M9", 1428.032, 64.000],
  ["M9", 1428.032, 58.000],
  ["M9", 1428.032, 52.000],
  ["M9", 1494.032, 22.000],
  ["M9", 1494.032, 16.000],
  ["M9", 1494.032, 10.000],
  ["M9", 1494.032, 4.000],
  ["M9", 1486.032, 22.000],
  ["M9", 1486.032, 16.000],
  ["M9", 1486.032, 10.000],
  ["M9", 1486.032, 4.000],
  ["M9", 1478.032, 22.000],
  ["M9", 1478.032, 16.000],
  ["M9", 1478.032, 10.000],
  ["M9", 1478.032, 4.000],
  ["M9", 1544.032, 70.000],
  ["M9", 1544.032, 64.000],
  ["M9", 1544.032, 58.000],
  ["M9", 1544.032, 52.000],
  ["M9", 1536.032, 70.000],
  ["M9", 1536.032, 64.000],
  ["M9", 1536.032, 58.000],
  ["M9", 1536.032, 52.000],
  ["M9", 1528.032, 70.000],
  ["M9", 1528.032, 64.000],
  ["M9", 1528.032, 58.000],
  ["M9", 1528.032, 52.000],
  ["M9", 1594.032, 22.000],
  ["M9", 1594.032, 16.000],
  ["M9", 1594.032, 10.000],
  ["M9", 1594.032, 4.000],
  ["M9", 1586.032, 22.000],
  ["M9", 1586.032, 16.000],
  ["M9", 1586.032, 10.000],
  ["M9", 1586.032, 4.000],
  ["M9", 1578.032, 22.000],
  ["M9", 1578.032, 16.000],
  ["M9", 1578.032, 10.000],
  ["M9", 1578.032, 4.000],
  ["M9", 1644.032, 70.000],
  ["M9", 1644.032, 64.000],
  ["M9", 1644.032, 58.000],
  ["M9", 1644.032, 52.000],
  ["M9", 1636.032, 70.000],
  ["M9", 1636.032, 64.000],
  ["M9", 1636.032, 58.000],
  ["M9", 1636.032, 52.000],
  ["M9", 1628.032, 70.000],
  ["M9", 1628.032, 64.000],
  ["M9", 1628.032, 58.000],
  ["M9", 1628.032, 52.000],
]
