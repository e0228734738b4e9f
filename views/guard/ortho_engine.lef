VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ortho_engine
  FOREIGN ortho_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 2049.12 BY 1375.92 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  0.38 0 0.58 1 ;
    END
  END clk_core
  PIN clk_hk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  699.26 0 699.46 1 ;
    END
  END clk_hk
  PIN dem_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1229.24 1 1229.44 ;
    END
  END dem_tdata[0]
  PIN dem_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1220.84 1 1221.04 ;
    END
  END dem_tdata[10]
  PIN dem_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1220 1 1220.2 ;
    END
  END dem_tdata[11]
  PIN dem_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1219.16 1 1219.36 ;
    END
  END dem_tdata[12]
  PIN dem_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1218.32 1 1218.52 ;
    END
  END dem_tdata[13]
  PIN dem_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1217.48 1 1217.68 ;
    END
  END dem_tdata[14]
  PIN dem_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1216.64 1 1216.84 ;
    END
  END dem_tdata[15]
  PIN dem_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1215.8 1 1216 ;
    END
  END dem_tdata[16]
  PIN dem_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1214.96 1 1215.16 ;
    END
  END dem_tdata[17]
  PIN dem_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1214.12 1 1214.32 ;
    END
  END dem_tdata[18]
  PIN dem_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1213.28 1 1213.48 ;
    END
  END dem_tdata[19]
  PIN dem_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1228.4 1 1228.6 ;
    END
  END dem_tdata[1]
  PIN dem_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1212.44 1 1212.64 ;
    END
  END dem_tdata[20]
  PIN dem_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1211.6 1 1211.8 ;
    END
  END dem_tdata[21]
  PIN dem_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1210.76 1 1210.96 ;
    END
  END dem_tdata[22]
  PIN dem_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1209.92 1 1210.12 ;
    END
  END dem_tdata[23]
  PIN dem_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1209.08 1 1209.28 ;
    END
  END dem_tdata[24]
  PIN dem_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1208.24 1 1208.44 ;
    END
  END dem_tdata[25]
  PIN dem_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1207.4 1 1207.6 ;
    END
  END dem_tdata[26]
  PIN dem_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1206.56 1 1206.76 ;
    END
  END dem_tdata[27]
  PIN dem_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1205.72 1 1205.92 ;
    END
  END dem_tdata[28]
  PIN dem_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1204.88 1 1205.08 ;
    END
  END dem_tdata[29]
  PIN dem_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1227.56 1 1227.76 ;
    END
  END dem_tdata[2]
  PIN dem_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1204.04 1 1204.24 ;
    END
  END dem_tdata[30]
  PIN dem_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1203.2 1 1203.4 ;
    END
  END dem_tdata[31]
  PIN dem_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1202.36 1 1202.56 ;
    END
  END dem_tdata[32]
  PIN dem_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1201.52 1 1201.72 ;
    END
  END dem_tdata[33]
  PIN dem_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1200.68 1 1200.88 ;
    END
  END dem_tdata[34]
  PIN dem_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1199.84 1 1200.04 ;
    END
  END dem_tdata[35]
  PIN dem_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1199 1 1199.2 ;
    END
  END dem_tdata[36]
  PIN dem_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1198.16 1 1198.36 ;
    END
  END dem_tdata[37]
  PIN dem_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1197.32 1 1197.52 ;
    END
  END dem_tdata[38]
  PIN dem_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1196.48 1 1196.68 ;
    END
  END dem_tdata[39]
  PIN dem_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1226.72 1 1226.92 ;
    END
  END dem_tdata[3]
  PIN dem_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1195.64 1 1195.84 ;
    END
  END dem_tdata[40]
  PIN dem_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1194.8 1 1195 ;
    END
  END dem_tdata[41]
  PIN dem_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1193.96 1 1194.16 ;
    END
  END dem_tdata[42]
  PIN dem_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1193.12 1 1193.32 ;
    END
  END dem_tdata[43]
  PIN dem_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1192.28 1 1192.48 ;
    END
  END dem_tdata[44]
  PIN dem_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1191.44 1 1191.64 ;
    END
  END dem_tdata[45]
  PIN dem_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1190.6 1 1190.8 ;
    END
  END dem_tdata[46]
  PIN dem_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1189.76 1 1189.96 ;
    END
  END dem_tdata[47]
  PIN dem_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1188.92 1 1189.12 ;
    END
  END dem_tdata[48]
  PIN dem_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1188.08 1 1188.28 ;
    END
  END dem_tdata[49]
  PIN dem_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1225.88 1 1226.08 ;
    END
  END dem_tdata[4]
  PIN dem_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1187.24 1 1187.44 ;
    END
  END dem_tdata[50]
  PIN dem_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1186.4 1 1186.6 ;
    END
  END dem_tdata[51]
  PIN dem_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1185.56 1 1185.76 ;
    END
  END dem_tdata[52]
  PIN dem_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1184.72 1 1184.92 ;
    END
  END dem_tdata[53]
  PIN dem_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1183.88 1 1184.08 ;
    END
  END dem_tdata[54]
  PIN dem_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1183.04 1 1183.24 ;
    END
  END dem_tdata[55]
  PIN dem_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1182.2 1 1182.4 ;
    END
  END dem_tdata[56]
  PIN dem_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1181.36 1 1181.56 ;
    END
  END dem_tdata[57]
  PIN dem_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1180.52 1 1180.72 ;
    END
  END dem_tdata[58]
  PIN dem_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1179.68 1 1179.88 ;
    END
  END dem_tdata[59]
  PIN dem_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1225.04 1 1225.24 ;
    END
  END dem_tdata[5]
  PIN dem_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1178.84 1 1179.04 ;
    END
  END dem_tdata[60]
  PIN dem_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1178 1 1178.2 ;
    END
  END dem_tdata[61]
  PIN dem_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1177.16 1 1177.36 ;
    END
  END dem_tdata[62]
  PIN dem_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1176.32 1 1176.52 ;
    END
  END dem_tdata[63]
  PIN dem_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1224.2 1 1224.4 ;
    END
  END dem_tdata[6]
  PIN dem_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1223.36 1 1223.56 ;
    END
  END dem_tdata[7]
  PIN dem_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1222.52 1 1222.72 ;
    END
  END dem_tdata[8]
  PIN dem_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1221.68 1 1221.88 ;
    END
  END dem_tdata[9]
  PIN dem_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1230.08 1 1230.28 ;
    END
  END dem_tlast
  PIN dem_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1230.92 1 1231.12 ;
    END
  END dem_tready
  PIN dem_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1231.76 1 1231.96 ;
    END
  END dem_tvalid
  PIN fill_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1424.54 1374.92 1424.74 1375.92 ;
    END
  END fill_tdata[0]
  PIN fill_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1414.94 1374.92 1415.14 1375.92 ;
    END
  END fill_tdata[10]
  PIN fill_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1413.98 1374.92 1414.18 1375.92 ;
    END
  END fill_tdata[11]
  PIN fill_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1413.02 1374.92 1413.22 1375.92 ;
    END
  END fill_tdata[12]
  PIN fill_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1412.06 1374.92 1412.26 1375.92 ;
    END
  END fill_tdata[13]
  PIN fill_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1411.1 1374.92 1411.3 1375.92 ;
    END
  END fill_tdata[14]
  PIN fill_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1410.14 1374.92 1410.34 1375.92 ;
    END
  END fill_tdata[15]
  PIN fill_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1409.18 1374.92 1409.38 1375.92 ;
    END
  END fill_tdata[16]
  PIN fill_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1408.22 1374.92 1408.42 1375.92 ;
    END
  END fill_tdata[17]
  PIN fill_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1407.26 1374.92 1407.46 1375.92 ;
    END
  END fill_tdata[18]
  PIN fill_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1406.3 1374.92 1406.5 1375.92 ;
    END
  END fill_tdata[19]
  PIN fill_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1423.58 1374.92 1423.78 1375.92 ;
    END
  END fill_tdata[1]
  PIN fill_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1405.34 1374.92 1405.54 1375.92 ;
    END
  END fill_tdata[20]
  PIN fill_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1404.38 1374.92 1404.58 1375.92 ;
    END
  END fill_tdata[21]
  PIN fill_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1403.42 1374.92 1403.62 1375.92 ;
    END
  END fill_tdata[22]
  PIN fill_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1402.46 1374.92 1402.66 1375.92 ;
    END
  END fill_tdata[23]
  PIN fill_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1401.5 1374.92 1401.7 1375.92 ;
    END
  END fill_tdata[24]
  PIN fill_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1400.54 1374.92 1400.74 1375.92 ;
    END
  END fill_tdata[25]
  PIN fill_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1399.58 1374.92 1399.78 1375.92 ;
    END
  END fill_tdata[26]
  PIN fill_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1398.62 1374.92 1398.82 1375.92 ;
    END
  END fill_tdata[27]
  PIN fill_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1397.66 1374.92 1397.86 1375.92 ;
    END
  END fill_tdata[28]
  PIN fill_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1396.7 1374.92 1396.9 1375.92 ;
    END
  END fill_tdata[29]
  PIN fill_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1422.62 1374.92 1422.82 1375.92 ;
    END
  END fill_tdata[2]
  PIN fill_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1395.74 1374.92 1395.94 1375.92 ;
    END
  END fill_tdata[30]
  PIN fill_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1394.78 1374.92 1394.98 1375.92 ;
    END
  END fill_tdata[31]
  PIN fill_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1393.82 1374.92 1394.02 1375.92 ;
    END
  END fill_tdata[32]
  PIN fill_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1392.86 1374.92 1393.06 1375.92 ;
    END
  END fill_tdata[33]
  PIN fill_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1391.9 1374.92 1392.1 1375.92 ;
    END
  END fill_tdata[34]
  PIN fill_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1390.94 1374.92 1391.14 1375.92 ;
    END
  END fill_tdata[35]
  PIN fill_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1389.98 1374.92 1390.18 1375.92 ;
    END
  END fill_tdata[36]
  PIN fill_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1389.02 1374.92 1389.22 1375.92 ;
    END
  END fill_tdata[37]
  PIN fill_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1388.06 1374.92 1388.26 1375.92 ;
    END
  END fill_tdata[38]
  PIN fill_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1387.1 1374.92 1387.3 1375.92 ;
    END
  END fill_tdata[39]
  PIN fill_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1421.66 1374.92 1421.86 1375.92 ;
    END
  END fill_tdata[3]
  PIN fill_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1386.14 1374.92 1386.34 1375.92 ;
    END
  END fill_tdata[40]
  PIN fill_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1385.18 1374.92 1385.38 1375.92 ;
    END
  END fill_tdata[41]
  PIN fill_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1384.22 1374.92 1384.42 1375.92 ;
    END
  END fill_tdata[42]
  PIN fill_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1383.26 1374.92 1383.46 1375.92 ;
    END
  END fill_tdata[43]
  PIN fill_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1382.3 1374.92 1382.5 1375.92 ;
    END
  END fill_tdata[44]
  PIN fill_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1381.34 1374.92 1381.54 1375.92 ;
    END
  END fill_tdata[45]
  PIN fill_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1380.38 1374.92 1380.58 1375.92 ;
    END
  END fill_tdata[46]
  PIN fill_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1379.42 1374.92 1379.62 1375.92 ;
    END
  END fill_tdata[47]
  PIN fill_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1378.46 1374.92 1378.66 1375.92 ;
    END
  END fill_tdata[48]
  PIN fill_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1377.5 1374.92 1377.7 1375.92 ;
    END
  END fill_tdata[49]
  PIN fill_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1420.7 1374.92 1420.9 1375.92 ;
    END
  END fill_tdata[4]
  PIN fill_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1376.54 1374.92 1376.74 1375.92 ;
    END
  END fill_tdata[50]
  PIN fill_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1375.58 1374.92 1375.78 1375.92 ;
    END
  END fill_tdata[51]
  PIN fill_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1374.62 1374.92 1374.82 1375.92 ;
    END
  END fill_tdata[52]
  PIN fill_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1373.66 1374.92 1373.86 1375.92 ;
    END
  END fill_tdata[53]
  PIN fill_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1372.7 1374.92 1372.9 1375.92 ;
    END
  END fill_tdata[54]
  PIN fill_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1371.74 1374.92 1371.94 1375.92 ;
    END
  END fill_tdata[55]
  PIN fill_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1370.78 1374.92 1370.98 1375.92 ;
    END
  END fill_tdata[56]
  PIN fill_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1369.82 1374.92 1370.02 1375.92 ;
    END
  END fill_tdata[57]
  PIN fill_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1368.86 1374.92 1369.06 1375.92 ;
    END
  END fill_tdata[58]
  PIN fill_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1367.9 1374.92 1368.1 1375.92 ;
    END
  END fill_tdata[59]
  PIN fill_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1419.74 1374.92 1419.94 1375.92 ;
    END
  END fill_tdata[5]
  PIN fill_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1366.94 1374.92 1367.14 1375.92 ;
    END
  END fill_tdata[60]
  PIN fill_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1365.98 1374.92 1366.18 1375.92 ;
    END
  END fill_tdata[61]
  PIN fill_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1365.02 1374.92 1365.22 1375.92 ;
    END
  END fill_tdata[62]
  PIN fill_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1364.06 1374.92 1364.26 1375.92 ;
    END
  END fill_tdata[63]
  PIN fill_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1418.78 1374.92 1418.98 1375.92 ;
    END
  END fill_tdata[6]
  PIN fill_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1417.82 1374.92 1418.02 1375.92 ;
    END
  END fill_tdata[7]
  PIN fill_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1416.86 1374.92 1417.06 1375.92 ;
    END
  END fill_tdata[8]
  PIN fill_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1415.9 1374.92 1416.1 1375.92 ;
    END
  END fill_tdata[9]
  PIN fill_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1425.5 1374.92 1425.7 1375.92 ;
    END
  END fill_tlast
  PIN fill_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1426.46 1374.92 1426.66 1375.92 ;
    END
  END fill_tready
  PIN fill_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1427.42 1374.92 1427.62 1375.92 ;
    END
  END fill_tvalid
  PIN lreq_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1361.18 1374.92 1361.38 1375.92 ;
    END
  END lreq_data[0]
  PIN lreq_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1351.58 1374.92 1351.78 1375.92 ;
    END
  END lreq_data[10]
  PIN lreq_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1350.62 1374.92 1350.82 1375.92 ;
    END
  END lreq_data[11]
  PIN lreq_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1349.66 1374.92 1349.86 1375.92 ;
    END
  END lreq_data[12]
  PIN lreq_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1348.7 1374.92 1348.9 1375.92 ;
    END
  END lreq_data[13]
  PIN lreq_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1347.74 1374.92 1347.94 1375.92 ;
    END
  END lreq_data[14]
  PIN lreq_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1346.78 1374.92 1346.98 1375.92 ;
    END
  END lreq_data[15]
  PIN lreq_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1360.22 1374.92 1360.42 1375.92 ;
    END
  END lreq_data[1]
  PIN lreq_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1359.26 1374.92 1359.46 1375.92 ;
    END
  END lreq_data[2]
  PIN lreq_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1358.3 1374.92 1358.5 1375.92 ;
    END
  END lreq_data[3]
  PIN lreq_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1357.34 1374.92 1357.54 1375.92 ;
    END
  END lreq_data[4]
  PIN lreq_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1356.38 1374.92 1356.58 1375.92 ;
    END
  END lreq_data[5]
  PIN lreq_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1355.42 1374.92 1355.62 1375.92 ;
    END
  END lreq_data[6]
  PIN lreq_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1354.46 1374.92 1354.66 1375.92 ;
    END
  END lreq_data[7]
  PIN lreq_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1353.5 1374.92 1353.7 1375.92 ;
    END
  END lreq_data[8]
  PIN lreq_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1352.54 1374.92 1352.74 1375.92 ;
    END
  END lreq_data[9]
  PIN lreq_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1362.14 1374.92 1362.34 1375.92 ;
    END
  END lreq_ready
  PIN lreq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1363.1 1374.92 1363.3 1375.92 ;
    END
  END lreq_valid
  PIN pix_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 117.92 2049.12 118.12 ;
    END
  END pix_tdata[0]
  PIN pix_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 109.52 2049.12 109.72 ;
    END
  END pix_tdata[10]
  PIN pix_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 108.68 2049.12 108.88 ;
    END
  END pix_tdata[11]
  PIN pix_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 107.84 2049.12 108.04 ;
    END
  END pix_tdata[12]
  PIN pix_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 107 2049.12 107.2 ;
    END
  END pix_tdata[13]
  PIN pix_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 106.16 2049.12 106.36 ;
    END
  END pix_tdata[14]
  PIN pix_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 105.32 2049.12 105.52 ;
    END
  END pix_tdata[15]
  PIN pix_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 117.08 2049.12 117.28 ;
    END
  END pix_tdata[1]
  PIN pix_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 116.24 2049.12 116.44 ;
    END
  END pix_tdata[2]
  PIN pix_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 115.4 2049.12 115.6 ;
    END
  END pix_tdata[3]
  PIN pix_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 114.56 2049.12 114.76 ;
    END
  END pix_tdata[4]
  PIN pix_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 113.72 2049.12 113.92 ;
    END
  END pix_tdata[5]
  PIN pix_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 112.88 2049.12 113.08 ;
    END
  END pix_tdata[6]
  PIN pix_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 112.04 2049.12 112.24 ;
    END
  END pix_tdata[7]
  PIN pix_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 111.2 2049.12 111.4 ;
    END
  END pix_tdata[8]
  PIN pix_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 110.36 2049.12 110.56 ;
    END
  END pix_tdata[9]
  PIN pix_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 118.76 2049.12 118.96 ;
    END
  END pix_tlast
  PIN pix_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 119.6 2049.12 119.8 ;
    END
  END pix_tready
  PIN pix_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2048.12 120.44 2049.12 120.64 ;
    END
  END pix_tvalid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  740.54 0 740.74 1 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  702.14 0 702.34 1 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  703.1 0 703.3 1 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  704.06 0 704.26 1 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.02 0 705.22 1 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.98 0 706.18 1 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  706.94 0 707.14 1 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  707.9 0 708.1 1 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  708.86 0 709.06 1 ;
    END
  END reg_addr[7]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  741.5 0 741.7 1 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  751.1 0 751.3 1 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  752.06 0 752.26 1 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  753.02 0 753.22 1 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  753.98 0 754.18 1 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  754.94 0 755.14 1 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  755.9 0 756.1 1 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  756.86 0 757.06 1 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  757.82 0 758.02 1 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  758.78 0 758.98 1 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  759.74 0 759.94 1 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  742.46 0 742.66 1 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  760.7 0 760.9 1 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  761.66 0 761.86 1 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  762.62 0 762.82 1 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  763.58 0 763.78 1 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  764.54 0 764.74 1 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  765.5 0 765.7 1 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  766.46 0 766.66 1 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  767.42 0 767.62 1 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  768.38 0 768.58 1 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  769.34 0 769.54 1 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  743.42 0 743.62 1 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  770.3 0 770.5 1 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  771.26 0 771.46 1 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  744.38 0 744.58 1 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  745.34 0 745.54 1 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  746.3 0 746.5 1 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  747.26 0 747.46 1 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  748.22 0 748.42 1 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  749.18 0 749.38 1 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  750.14 0 750.34 1 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  700.22 0 700.42 1 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  709.82 0 710.02 1 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  719.42 0 719.62 1 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  720.38 0 720.58 1 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  721.34 0 721.54 1 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  722.3 0 722.5 1 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  723.26 0 723.46 1 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  724.22 0 724.42 1 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  725.18 0 725.38 1 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  726.14 0 726.34 1 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  727.1 0 727.3 1 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  728.06 0 728.26 1 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  710.78 0 710.98 1 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  729.02 0 729.22 1 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  729.98 0 730.18 1 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  730.94 0 731.14 1 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  731.9 0 732.1 1 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  732.86 0 733.06 1 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  733.82 0 734.02 1 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  734.78 0 734.98 1 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  735.74 0 735.94 1 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  736.7 0 736.9 1 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  737.66 0 737.86 1 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  711.74 0 711.94 1 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  738.62 0 738.82 1 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  739.58 0 739.78 1 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  712.7 0 712.9 1 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  713.66 0 713.86 1 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  714.62 0 714.82 1 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  715.58 0 715.78 1 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  716.54 0 716.74 1 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  717.5 0 717.7 1 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  718.46 0 718.66 1 ;
    END
  END reg_wdata[9]
  PIN reg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  701.18 0 701.38 1 ;
    END
  END reg_we
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  680.06 0 680.26 1 ;
    END
  END rst_core_n
  PIN rst_hk_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  698.3 0 698.5 1 ;
    END
  END rst_hk_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  681.98 0 682.18 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  682.94 0 683.14 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  683.9 0 684.1 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  684.86 0 685.06 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  685.82 0 686.02 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  686.78 0 686.98 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  687.74 0 687.94 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  688.7 0 688.9 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  689.66 0 689.86 1 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  681.02 0 681.22 1 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  690.62 0 690.82 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  691.58 0 691.78 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  692.54 0 692.74 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  693.5 0 693.7 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  694.46 0 694.66 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  695.42 0 695.62 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  696.38 0 696.58 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  697.34 0 697.54 1 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1938.36 1374.28 1942.36 1375.92 ;
        RECT  1938.36 0 1942.36 1.64 ;
        RECT  1938.36 0 1942.36 1375.92 ;
        RECT  1838.36 1374.28 1842.36 1375.92 ;
        RECT  1838.36 0 1842.36 1.64 ;
        RECT  1838.36 0 1842.36 1375.92 ;
        RECT  1738.36 1374.28 1742.36 1375.92 ;
        RECT  1738.36 0 1742.36 1.64 ;
        RECT  1738.36 0 1742.36 1375.92 ;
        RECT  1638.36 1374.28 1642.36 1375.92 ;
        RECT  1638.36 0 1642.36 1.64 ;
        RECT  1638.36 0 1642.36 1375.92 ;
        RECT  1538.36 1374.28 1542.36 1375.92 ;
        RECT  1538.36 0 1542.36 1.64 ;
        RECT  1538.36 0 1542.36 1375.92 ;
        RECT  1438.36 1374.28 1442.36 1375.92 ;
        RECT  1438.36 0 1442.36 1.64 ;
        RECT  1438.36 0 1442.36 1375.92 ;
        RECT  1338.36 1374.28 1342.36 1375.92 ;
        RECT  1338.36 0 1342.36 1.64 ;
        RECT  1338.36 0 1342.36 1375.92 ;
        RECT  1238.36 1374.28 1242.36 1375.92 ;
        RECT  1238.36 0 1242.36 1.64 ;
        RECT  1238.36 0 1242.36 1375.92 ;
        RECT  1138.36 1374.28 1142.36 1375.92 ;
        RECT  1138.36 0 1142.36 1.64 ;
        RECT  1138.36 0 1142.36 1375.92 ;
        RECT  1038.36 1374.28 1042.36 1375.92 ;
        RECT  1038.36 0 1042.36 1.64 ;
        RECT  1038.36 0 1042.36 1375.92 ;
        RECT  938.36 1374.28 942.36 1375.92 ;
        RECT  938.36 0 942.36 1.64 ;
        RECT  938.36 0 942.36 1375.92 ;
        RECT  838.36 1374.28 842.36 1375.92 ;
        RECT  838.36 0 842.36 1.64 ;
        RECT  838.36 0 842.36 1375.92 ;
        RECT  738.36 1374.28 742.36 1375.92 ;
        RECT  738.36 0 742.36 1.64 ;
        RECT  738.36 0 742.36 1375.92 ;
        RECT  638.36 1374.28 642.36 1375.92 ;
        RECT  638.36 0 642.36 1.64 ;
        RECT  638.36 0 642.36 1375.92 ;
        RECT  538.36 1374.28 542.36 1375.92 ;
        RECT  538.36 0 542.36 1.64 ;
        RECT  538.36 0 542.36 1375.92 ;
        RECT  438.36 1374.28 442.36 1375.92 ;
        RECT  438.36 0 442.36 1.64 ;
        RECT  438.36 0 442.36 1375.92 ;
        RECT  338.36 1374.28 342.36 1375.92 ;
        RECT  338.36 0 342.36 1.64 ;
        RECT  338.36 0 342.36 1375.92 ;
        RECT  238.36 1374.28 242.36 1375.92 ;
        RECT  238.36 0 242.36 1.64 ;
        RECT  238.36 0 242.36 1375.92 ;
        RECT  138.36 1374.28 142.36 1375.92 ;
        RECT  138.36 0 142.36 1.64 ;
        RECT  138.36 0 142.36 1375.92 ;
        RECT  38.36 1374.28 42.36 1375.92 ;
        RECT  38.36 0 42.36 1.64 ;
        RECT  38.36 0 42.36 1375.92 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1988.36 1374.28 1992.36 1375.92 ;
        RECT  1988.36 0 1992.36 1.64 ;
        RECT  1988.36 0 1992.36 1375.92 ;
        RECT  1888.36 1374.28 1892.36 1375.92 ;
        RECT  1888.36 0 1892.36 1.64 ;
        RECT  1888.36 0 1892.36 1375.92 ;
        RECT  1788.36 1374.28 1792.36 1375.92 ;
        RECT  1788.36 0 1792.36 1.64 ;
        RECT  1788.36 0 1792.36 1375.92 ;
        RECT  1688.36 1374.28 1692.36 1375.92 ;
        RECT  1688.36 0 1692.36 1.64 ;
        RECT  1688.36 0 1692.36 1375.92 ;
        RECT  1588.36 1374.28 1592.36 1375.92 ;
        RECT  1588.36 0 1592.36 1.64 ;
        RECT  1588.36 0 1592.36 1375.92 ;
        RECT  1488.36 1374.28 1492.36 1375.92 ;
        RECT  1488.36 0 1492.36 1.64 ;
        RECT  1488.36 0 1492.36 1375.92 ;
        RECT  1388.36 1374.28 1392.36 1375.92 ;
        RECT  1388.36 0 1392.36 1.64 ;
        RECT  1388.36 0 1392.36 1375.92 ;
        RECT  1288.36 1374.28 1292.36 1375.92 ;
        RECT  1288.36 0 1292.36 1.64 ;
        RECT  1288.36 0 1292.36 1375.92 ;
        RECT  1188.36 1374.28 1192.36 1375.92 ;
        RECT  1188.36 0 1192.36 1.64 ;
        RECT  1188.36 0 1192.36 1375.92 ;
        RECT  1088.36 1374.28 1092.36 1375.92 ;
        RECT  1088.36 0 1092.36 1.64 ;
        RECT  1088.36 0 1092.36 1375.92 ;
        RECT  988.36 1374.28 992.36 1375.92 ;
        RECT  988.36 0 992.36 1.64 ;
        RECT  988.36 0 992.36 1375.92 ;
        RECT  888.36 1374.28 892.36 1375.92 ;
        RECT  888.36 0 892.36 1.64 ;
        RECT  888.36 0 892.36 1375.92 ;
        RECT  788.36 1374.28 792.36 1375.92 ;
        RECT  788.36 0 792.36 1.64 ;
        RECT  788.36 0 792.36 1375.92 ;
        RECT  688.36 1374.28 692.36 1375.92 ;
        RECT  688.36 0 692.36 1.64 ;
        RECT  688.36 0 692.36 1375.92 ;
        RECT  588.36 1374.28 592.36 1375.92 ;
        RECT  588.36 0 592.36 1.64 ;
        RECT  588.36 0 592.36 1375.92 ;
        RECT  488.36 1374.28 492.36 1375.92 ;
        RECT  488.36 0 492.36 1.64 ;
        RECT  488.36 0 492.36 1375.92 ;
        RECT  388.36 1374.28 392.36 1375.92 ;
        RECT  388.36 0 392.36 1.64 ;
        RECT  388.36 0 392.36 1375.92 ;
        RECT  288.36 1374.28 292.36 1375.92 ;
        RECT  288.36 0 292.36 1.64 ;
        RECT  288.36 0 292.36 1375.92 ;
        RECT  188.36 1374.28 192.36 1375.92 ;
        RECT  188.36 0 192.36 1.64 ;
        RECT  188.36 0 192.36 1375.92 ;
        RECT  88.36 1374.28 92.36 1375.92 ;
        RECT  88.36 0 92.36 1.64 ;
        RECT  88.36 0 92.36 1375.92 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2049.12 1375.92 ;
    LAYER Metal2 ;
     RECT  0 0 2049.12 1375.92 ;
    LAYER Metal3 ;
     RECT  0 0 2049.12 1375.92 ;
    LAYER Metal4 ;
     RECT  0 0 2049.12 1375.92 ;
    LAYER Metal5 ;
     RECT  0 0 2049.12 1375.92 ;
    LAYER TopMetal1 ;
     RECT  0 0 2049.12 1375.92 ;
  END
END ortho_engine
END LIBRARY
