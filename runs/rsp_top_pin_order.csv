# rsp_top pin order, written by scripts/pin_order.py build/rsp_top/final.def --output runs/rsp_top_pin_order.csv
name,direction,edge,layer,x_um,y_um
ack_valid,output,east,M4,305.706,10.764
ack_ready,input,east,M4,305.706,11.244
ack_data[0],output,east,M4,305.706,11.676
ack_data[1],output,east,M4,305.706,12.156
ack_data[2],output,east,M4,305.706,12.588
ack_data[3],output,east,M4,305.706,13.068
ack_data[4],output,east,M4,305.706,13.500
ack_data[5],output,east,M4,305.706,13.980
ack_data[6],output,east,M4,305.706,14.460
ack_data[7],output,east,M4,305.706,14.892
ack_data[8],output,east,M4,305.706,15.372
ack_data[9],output,east,M4,305.706,15.804
ack_data[10],output,east,M4,305.706,16.284
ack_data[11],output,east,M4,305.706,16.716
ack_data[12],output,east,M4,305.706,17.196
ack_data[13],output,east,M4,305.706,17.676
ack_data[14],output,east,M4,305.706,18.108
ack_data[15],output,east,M4,305.706,18.588
ack_data[16],output,east,M4,305.706,19.020
ack_data[17],output,east,M4,305.706,19.500
ack_data[18],output,east,M4,305.706,19.932
ack_data[19],output,east,M4,305.706,20.412
ack_data[20],output,east,M4,305.706,20.892
ack_data[21],output,east,M4,305.706,21.324
ack_data[22],output,east,M4,305.706,21.804
ack_data[23],output,east,M4,305.706,22.236
ack_data[24],output,east,M4,305.706,22.716
ack_data[25],output,east,M4,305.706,23.196
ack_data[26],output,east,M4,305.706,23.628
ack_data[27],output,east,M4,305.706,24.108
ack_data[28],output,east,M4,305.706,24.540
ack_data[29],output,east,M4,305.706,25.020
ack_data[30],output,east,M4,305.706,25.452
ack_data[31],output,east,M4,305.706,25.932
ack_data[32],output,east,M4,305.706,26.412
ack_data[33],output,east,M4,305.706,26.844
ack_data[34],output,east,M4,305.706,27.324
ack_data[35],output,east,M4,305.706,27.756
ack_data[36],output,east,M4,305.706,28.236
ack_data[37],output,east,M4,305.706,28.668
ack_data[38],output,east,M4,305.706,29.148
ack_data[39],output,east,M4,305.706,29.628
ack_data[40],output,east,M4,305.706,30.060
ack_data[41],output,east,M4,305.706,30.540
ack_data[42],output,east,M4,305.706,30.972
ack_data[43],output,east,M4,305.706,31.452
ack_data[44],output,east,M4,305.706,31.884
ack_data[45],output,east,M4,305.706,32.364
ack_data[46],output,east,M4,305.706,32.844
ack_data[47],output,east,M4,305.706,33.276
ack_data[48],output,east,M4,305.706,33.756
ack_data[49],output,east,M4,305.706,34.188
ack_data[50],output,east,M4,305.706,34.668
ack_data[51],output,east,M4,305.706,35.148
ack_data[52],output,east,M4,305.706,35.580
ack_data[53],output,east,M4,305.706,36.060
ack_data[54],output,east,M4,305.706,36.492
ack_data[55],output,east,M4,305.706,36.972
ack_data[56],output,east,M4,305.706,37.404
ack_data[57],output,east,M4,305.706,37.884
ack_data[58],output,east,M4,305.706,38.364
ack_data[59],output,east,M4,305.706,38.796
ack_data[60],output,east,M4,305.706,39.276
ack_data[61],output,east,M4,305.706,39.708
ack_data[62],output,east,M4,305.706,40.188
ack_data[63],output,east,M4,305.706,40.620
ack_data[64],output,east,M4,305.706,41.100
ack_data[65],output,east,M4,305.706,41.580
ack_data[66],output,east,M4,305.706,42.012
ack_data[67],output,east,M4,305.706,42.492
ack_data[68],output,east,M4,305.706,42.924
ack_data[69],output,east,M4,305.706,43.404
ack_data[70],output,east,M4,305.706,43.836
ack_data[71],output,east,M4,305.706,44.316
ack_data[72],output,east,M4,305.706,44.796
ack_data[73],output,east,M4,305.706,45.228
ack_data[74],output,east,M4,305.706,45.708
ack_data[75],output,east,M4,305.706,46.140
ack_data[76],output,east,M4,305.706,46.620
ack_data[77],output,east,M4,305.706,47.100
ack_data[78],output,east,M4,305.706,47.532
ack_data[79],output,east,M4,305.706,48.012
ack_data[80],output,east,M4,305.706,48.444
ack_data[81],output,east,M4,305.706,48.924
ack_data[82],output,east,M4,305.706,49.356
ack_data[83],output,east,M4,305.706,49.836
ack_data[84],output,east,M4,305.706,50.316
ack_data[85],output,east,M4,305.706,50.748
ack_data[86],output,east,M4,305.706,51.228
ack_data[87],output,east,M4,305.706,51.660
ack_data[88],output,east,M4,305.706,52.140
ack_data[89],output,east,M4,305.706,52.572
ack_data[90],output,east,M4,305.706,53.052
ack_data[91],output,east,M4,305.706,53.532
ack_data[92],output,east,M4,305.706,53.964
ack_data[93],output,east,M4,305.706,54.444
ack_data[94],output,east,M4,305.706,54.876
ack_data[95],output,east,M4,305.706,55.356
ack_data[96],output,east,M4,305.706,55.788
ack_data[97],output,east,M4,305.706,56.268
ack_data[98],output,east,M4,305.706,56.748
ack_data[99],output,east,M4,305.706,57.180
ack_data[100],output,east,M4,305.706,57.660
ack_data[101],output,east,M4,305.706,58.092
ack_data[102],output,east,M4,305.706,58.572
ack_data[103],output,east,M4,305.706,59.052
ack_data[104],output,east,M4,305.706,59.484
ack_data[105],output,east,M4,305.706,59.964
ack_data[106],output,east,M4,305.706,60.396
ack_data[107],output,east,M4,305.706,60.876
ack_data[108],output,east,M4,305.706,61.308
ack_data[109],output,east,M4,305.706,61.788
ack_data[110],output,east,M4,305.706,62.268
ack_data[111],output,east,M4,305.706,62.700
ack_data[112],output,east,M4,305.706,63.180
ack_data[113],output,east,M4,305.706,63.612
ack_data[114],output,east,M4,305.706,64.092
ack_data[115],output,east,M4,305.706,64.524
ack_data[116],output,east,M4,305.706,65.004
ack_data[117],output,east,M4,305.706,65.484
ack_data[118],output,east,M4,305.706,65.916
ack_data[119],output,east,M4,305.706,66.396
ack_data[120],output,east,M4,305.706,66.828
ack_data[121],output,east,M4,305.706,67.308
ack_data[122],output,east,M4,305.706,67.740
ack_data[123],output,east,M4,305.706,68.220
ack_data[124],output,east,M4,305.706,68.700
ack_data[125],output,east,M4,305.706,69.132
ack_data[126],output,east,M4,305.706,69.612
ack_data[127],output,east,M4,305.706,70.044
cpl_tvalid,output,east,M4,305.706,70.524
cpl_tready,input,east,M4,305.706,70.956
cpl_tdata[0],output,east,M4,305.706,71.388
cpl_tdata[1],output,east,M4,305.706,71.868
cpl_tdata[2],output,east,M4,305.706,72.300
cpl_tdata[3],output,east,M4,305.706,72.732
cpl_tdata[4],output,east,M4,305.706,73.212
cpl_tdata[5],output,east,M4,305.706,73.644
cpl_tdata[6],output,east,M4,305.706,74.076
cpl_tdata[7],output,east,M4,305.706,74.508
cpl_tdata[8],output,east,M4,305.706,74.988
cpl_tdata[9],output,east,M4,305.706,75.420
cpl_tdata[10],output,east,M4,305.706,75.852
cpl_tdata[11],output,east,M4,305.706,76.332
cpl_tdata[12],output,east,M4,305.706,76.764
cpl_tdata[13],output,east,M4,305.706,77.196
cpl_tdata[14],output,east,M4,305.706,77.628
cpl_tdata[15],output,east,M4,305.706,78.108
cpl_tdata[16],output,east,M4,305.706,78.540
cpl_tdata[17],output,east,M4,305.706,78.972
cpl_tdata[18],output,east,M4,305.706,79.452
cpl_tdata[19],output,east,M4,305.706,79.884
cpl_tdata[20],output,east,M4,305.706,80.316
cpl_tdata[21],output,east,M4,305.706,80.748
cpl_tdata[22],output,east,M4,305.706,81.228
cpl_tdata[23],output,east,M4,305.706,81.660
cpl_tdata[24],output,east,M4,305.706,82.092
cpl_tdata[25],output,east,M4,305.706,82.572
cpl_tdata[26],output,east,M4,305.706,83.004
cpl_tdata[27],output,east,M4,305.706,83.436
cpl_tdata[28],output,east,M4,305.706,83.916
cpl_tdata[29],output,east,M4,305.706,84.348
cpl_tdata[30],output,east,M4,305.706,84.780
cpl_tdata[31],output,east,M4,305.706,85.212
cpl_tdata[32],output,east,M4,305.706,85.692
cpl_tdata[33],output,east,M4,305.706,86.124
cpl_tdata[34],output,east,M4,305.706,86.556
cpl_tdata[35],output,east,M4,305.706,87.036
cpl_tdata[36],output,east,M4,305.706,87.468
cpl_tdata[37],output,east,M4,305.706,87.900
cpl_tdata[38],output,east,M4,305.706,88.332
cpl_tdata[39],output,east,M4,305.706,88.812
cpl_tdata[40],output,east,M4,305.706,89.244
cpl_tdata[41],output,east,M4,305.706,89.676
cpl_tdata[42],output,east,M4,305.706,90.156
cpl_tdata[43],output,east,M4,305.706,90.588
cpl_tdata[44],output,east,M4,305.706,91.020
cpl_tdata[45],output,east,M4,305.706,91.452
cpl_tdata[46],output,east,M4,305.706,91.932
cpl_tdata[47],output,east,M4,305.706,92.364
cpl_tdata[48],output,east,M4,305.706,92.796
cpl_tdata[49],output,east,M4,305.706,93.276
cpl_tdata[50],output,east,M4,305.706,93.708
cpl_tdata[51],output,east,M4,305.706,94.140
cpl_tdata[52],output,east,M4,305.706,94.572
cpl_tdata[53],output,east,M4,305.706,95.052
cpl_tdata[54],output,east,M4,305.706,95.484
cpl_tdata[55],output,east,M4,305.706,95.916
cpl_tdata[56],output,east,M4,305.706,96.396
cpl_tdata[57],output,east,M4,305.706,96.828
cpl_tdata[58],output,east,M4,305.706,97.260
cpl_tdata[59],output,east,M4,305.706,97.740
cpl_tdata[60],output,east,M4,305.706,98.172
cpl_tdata[61],output,east,M4,305.706,98.604
cpl_tdata[62],output,east,M4,305.706,99.036
cpl_tdata[63],output,east,M4,305.706,99.516
cpl_tlast,output,east,M4,305.706,99.948
ahb_haddr[0],input,south,M5,38.652,0.042
ahb_haddr[1],input,south,M5,39.084,0.042
ahb_haddr[2],input,south,M5,39.516,0.042
ahb_haddr[3],input,south,M5,39.948,0.042
ahb_haddr[4],input,south,M5,40.380,0.042
ahb_haddr[5],input,south,M5,40.812,0.042
ahb_haddr[6],input,south,M5,41.196,0.042
ahb_haddr[7],input,south,M5,41.628,0.042
ahb_haddr[8],input,south,M5,42.060,0.042
ahb_haddr[9],input,south,M5,42.492,0.042
ahb_haddr[10],input,south,M5,42.924,0.042
ahb_haddr[11],input,south,M5,43.356,0.042
ahb_hrdata[0],output,south,M5,43.788,0.042
ahb_hrdata[1],output,south,M5,44.172,0.042
ahb_hrdata[2],output,south,M5,44.604,0.042
ahb_hrdata[3],output,south,M5,45.036,0.042
ahb_hrdata[4],output,south,M5,45.468,0.042
ahb_hrdata[5],output,south,M5,45.900,0.042
ahb_hrdata[6],output,south,M5,46.332,0.042
ahb_hrdata[7],output,south,M5,46.764,0.042
ahb_hrdata[8],output,south,M5,47.196,0.042
ahb_hrdata[9],output,south,M5,47.580,0.042
ahb_hrdata[10],output,south,M5,48.012,0.042
ahb_hrdata[11],output,south,M5,48.444,0.042
ahb_hrdata[12],output,south,M5,48.876,0.042
ahb_hrdata[13],output,south,M5,49.308,0.042
ahb_hrdata[14],output,south,M5,49.740,0.042
ahb_hrdata[15],output,south,M5,50.172,0.042
ahb_hrdata[16],output,south,M5,50.556,0.042
ahb_hrdata[17],output,south,M5,50.988,0.042
ahb_hrdata[18],output,south,M5,51.420,0.042
ahb_hrdata[19],output,south,M5,51.852,0.042
ahb_hrdata[20],output,south,M5,52.284,0.042
ahb_hrdata[21],output,south,M5,52.716,0.042
ahb_hrdata[22],output,south,M5,53.148,0.042
ahb_hrdata[23],output,south,M5,53.532,0.042
ahb_hrdata[24],output,south,M5,53.964,0.042
ahb_hrdata[25],output,south,M5,54.396,0.042
ahb_hrdata[26],output,south,M5,54.828,0.042
ahb_hrdata[27],output,south,M5,55.260,0.042
ahb_hrdata[28],output,south,M5,55.692,0.042
ahb_hrdata[29],output,south,M5,56.124,0.042
ahb_hrdata[30],output,south,M5,56.556,0.042
ahb_hrdata[31],output,south,M5,56.940,0.042
ahb_hready,input,south,M5,57.372,0.042
ahb_hreadyout,output,south,M5,57.804,0.042
ahb_hresp,output,south,M5,58.236,0.042
ahb_hsel,input,south,M5,58.668,0.042
ahb_hsize[0],input,south,M5,59.100,0.042
ahb_hsize[1],input,south,M5,59.532,0.042
ahb_hsize[2],input,south,M5,59.916,0.042
ahb_htrans[0],input,south,M5,60.348,0.042
ahb_htrans[1],input,south,M5,60.780,0.042
ahb_hwdata[0],input,south,M5,61.212,0.042
ahb_hwdata[1],input,south,M5,61.644,0.042
ahb_hwdata[2],input,south,M5,62.076,0.042
ahb_hwdata[3],input,south,M5,62.508,0.042
ahb_hwdata[4],input,south,M5,62.940,0.042
ahb_hwdata[5],input,south,M5,63.324,0.042
ahb_hwdata[6],input,south,M5,63.756,0.042
ahb_hwdata[7],input,south,M5,64.188,0.042
ahb_hwdata[8],input,south,M5,64.620,0.042
ahb_hwdata[9],input,south,M5,65.052,0.042
ahb_hwdata[10],input,south,M5,65.484,0.042
ahb_hwdata[11],input,south,M5,65.916,0.042
ahb_hwdata[12],input,south,M5,66.300,0.042
ahb_hwdata[13],input,south,M5,66.732,0.042
ahb_hwdata[14],input,south,M5,67.164,0.042
ahb_hwdata[15],input,south,M5,67.596,0.042
ahb_hwdata[16],input,south,M5,68.028,0.042
ahb_hwdata[17],input,south,M5,68.460,0.042
ahb_hwdata[18],input,south,M5,68.892,0.042
ahb_hwdata[19],input,south,M5,69.324,0.042
ahb_hwdata[20],input,south,M5,69.708,0.042
ahb_hwdata[21],input,south,M5,70.140,0.042
ahb_hwdata[22],input,south,M5,70.572,0.042
ahb_hwdata[23],input,south,M5,71.004,0.042
ahb_hwdata[24],input,south,M5,71.436,0.042
ahb_hwdata[25],input,south,M5,71.868,0.042
ahb_hwdata[26],input,south,M5,72.300,0.042
ahb_hwdata[27],input,south,M5,72.684,0.042
ahb_hwdata[28],input,south,M5,73.116,0.042
ahb_hwdata[29],input,south,M5,73.548,0.042
ahb_hwdata[30],input,south,M5,73.980,0.042
ahb_hwdata[31],input,south,M5,74.412,0.042
ahb_hwrite,input,south,M5,74.844,0.042
fab_clk,input,south,M5,75.276,0.042
fab_rst_n,input,south,M5,75.708,0.042
scan_in[0],input,south,M5,77.052,0.042
scan_in[1],input,south,M5,79.404,0.042
scan_in[2],input,south,M5,81.756,0.042
scan_in[3],input,south,M5,84.108,0.042
scan_out[0],output,south,M5,86.412,0.042
scan_out[1],output,south,M5,88.764,0.042
scan_out[2],output,south,M5,91.116,0.042
scan_out[3],output,south,M5,93.468,0.042
scan_in[8],input,south,M5,95.772,0.042
scan_in[9],input,south,M5,98.124,0.042
scan_in[10],input,south,M5,100.476,0.042
scan_in[11],input,south,M5,102.828,0.042
scan_out[8],output,south,M5,105.132,0.042
scan_out[9],output,south,M5,107.484,0.042
scan_out[10],output,south,M5,109.836,0.042
scan_out[11],output,south,M5,112.188,0.042
core_clk,input,south,M5,114.780,0.042
core_rst_n,input,south,M5,117.660,0.042
scan_en,input,south,M5,120.540,0.042
scan_mode,input,south,M5,123.420,0.042
scan_in[4],input,south,M5,126.012,0.042
scan_in[5],input,south,M5,128.364,0.042
scan_in[6],input,south,M5,130.716,0.042
scan_in[7],input,south,M5,133.020,0.042
scan_out[4],output,south,M5,135.372,0.042
scan_out[5],output,south,M5,137.724,0.042
scan_out[6],output,south,M5,140.076,0.042
scan_out[7],output,south,M5,142.380,0.042
scan_in[12],input,south,M5,144.732,0.042
scan_in[13],input,south,M5,147.084,0.042
scan_in[14],input,south,M5,149.436,0.042
scan_in[15],input,south,M5,151.788,0.042
scan_out[12],output,south,M5,154.092,0.042
scan_out[13],output,south,M5,156.444,0.042
scan_out[14],output,south,M5,158.796,0.042
scan_out[15],output,south,M5,161.148,0.042
scan_in[20],input,south,M5,164.652,0.042
scan_in[21],input,south,M5,169.308,0.042
scan_in[22],input,south,M5,174.012,0.042
scan_in[23],input,south,M5,178.668,0.042
scan_out[20],output,south,M5,183.372,0.042
scan_out[21],output,south,M5,188.028,0.042
scan_out[22],output,south,M5,192.732,0.042
scan_out[23],output,south,M5,197.388,0.042
scan_in[16],input,south,M5,217.020,0.042
scan_in[17],input,south,M5,228.492,0.042
scan_in[18],input,south,M5,239.964,0.042
scan_in[19],input,south,M5,251.484,0.042
scan_out[16],output,south,M5,262.956,0.042
scan_out[17],output,south,M5,274.476,0.042
scan_out[18],output,south,M5,285.948,0.042
scan_out[19],output,south,M5,297.468,0.042
rxd_valid,input,west,M4,0.042,10.956
rxd_ready,output,west,M4,0.042,11.820
rxd_data[0],input,west,M4,0.042,12.684
rxd_data[1],input,west,M4,0.042,13.548
rxd_data[2],input,west,M4,0.042,14.412
rxd_data[3],input,west,M4,0.042,15.276
rxd_data[4],input,west,M4,0.042,16.140
rxd_data[5],input,west,M4,0.042,17.004
rxd_data[6],input,west,M4,0.042,17.868
rxd_data[7],input,west,M4,0.042,18.732
rxd_data[8],input,west,M4,0.042,19.596
rxd_data[9],input,west,M4,0.042,20.460
rxd_data[10],input,west,M4,0.042,21.324
rxd_data[11],input,west,M4,0.042,22.188
rxd_data[12],input,west,M4,0.042,23.052
rxd_data[13],input,west,M4,0.042,23.916
rxd_data[14],input,west,M4,0.042,24.828
rxd_data[15],input,west,M4,0.042,25.692
rxd_data[16],input,west,M4,0.042,26.556
rxd_data[17],input,west,M4,0.042,27.420
rxd_data[18],input,west,M4,0.042,28.284
rxd_data[19],input,west,M4,0.042,29.148
rxd_data[20],input,west,M4,0.042,30.012
rxd_data[21],input,west,M4,0.042,30.876
rxd_data[22],input,west,M4,0.042,31.740
rxd_data[23],input,west,M4,0.042,32.604
rxd_data[24],input,west,M4,0.042,33.468
rxd_data[25],input,west,M4,0.042,34.332
rxd_data[26],input,west,M4,0.042,35.196
rxd_data[27],input,west,M4,0.042,36.060
rxd_data[28],input,west,M4,0.042,36.924
rxd_data[29],input,west,M4,0.042,37.788
rxd_data[30],input,west,M4,0.042,38.652
rxd_data[31],input,west,M4,0.042,39.516
rxd_data[32],input,west,M4,0.042,40.380
rxd_data[33],input,west,M4,0.042,41.244
rxd_data[34],input,west,M4,0.042,42.108
rxd_data[35],input,west,M4,0.042,42.972
rxd_data[36],input,west,M4,0.042,43.836
rxd_data[37],input,west,M4,0.042,44.700
rxd_data[38],input,west,M4,0.042,45.564
rxd_data[39],input,west,M4,0.042,46.428
rxd_data[40],input,west,M4,0.042,47.292
rxd_data[41],input,west,M4,0.042,48.156
rxd_data[42],input,west,M4,0.042,49.020
rxd_data[43],input,west,M4,0.042,49.884
rxd_data[44],input,west,M4,0.042,50.748
rxd_data[45],input,west,M4,0.042,51.612
rxd_data[46],input,west,M4,0.042,52.476
rxd_data[47],input,west,M4,0.042,53.340
rxd_data[48],input,west,M4,0.042,54.204
rxd_data[49],input,west,M4,0.042,55.068
rxd_data[50],input,west,M4,0.042,55.932
rxd_data[51],input,west,M4,0.042,56.796
rxd_data[52],input,west,M4,0.042,57.660
rxd_data[53],input,west,M4,0.042,58.524
rxd_data[54],input,west,M4,0.042,59.388
rxd_data[55],input,west,M4,0.042,60.252
rxd_data[56],input,west,M4,0.042,61.116
rxd_data[57],input,west,M4,0.042,62.028
rxd_data[58],input,west,M4,0.042,62.892
rxd_data[59],input,west,M4,0.042,63.756
rxd_data[60],input,west,M4,0.042,64.620
rxd_data[61],input,west,M4,0.042,65.484
rxd_data[62],input,west,M4,0.042,66.348
rxd_data[63],input,west,M4,0.042,67.212
rxd_data[64],input,west,M4,0.042,68.076
rxd_data[65],input,west,M4,0.042,68.940
rxd_data[66],input,west,M4,0.042,69.804
rxd_data[67],input,west,M4,0.042,70.668
rxd_data[68],input,west,M4,0.042,71.532
rxd_data[69],input,west,M4,0.042,72.396
rxd_data[70],input,west,M4,0.042,73.260
rxd_data[71],input,west,M4,0.042,74.124
rxd_data[72],input,west,M4,0.042,74.988
rxd_data[73],input,west,M4,0.042,75.852
rxd_data[74],input,west,M4,0.042,76.716
rxd_data[75],input,west,M4,0.042,77.580
rxd_data[76],input,west,M4,0.042,78.444
rxd_data[77],input,west,M4,0.042,79.308
rxd_data[78],input,west,M4,0.042,80.172
rxd_data[79],input,west,M4,0.042,81.036
rxd_data[80],input,west,M4,0.042,81.900
rxd_data[81],input,west,M4,0.042,82.764
rxd_data[82],input,west,M4,0.042,83.628
rxd_data[83],input,west,M4,0.042,84.492
rxd_data[84],input,west,M4,0.042,85.356
rxd_data[85],input,west,M4,0.042,86.220
rxd_data[86],input,west,M4,0.042,87.084
rxd_data[87],input,west,M4,0.042,87.948
rxd_data[88],input,west,M4,0.042,88.812
rxd_data[89],input,west,M4,0.042,89.676
rxd_data[90],input,west,M4,0.042,90.540
rxd_data[91],input,west,M4,0.042,91.404
rxd_data[92],input,west,M4,0.042,92.268
rxd_data[93],input,west,M4,0.042,93.132
rxd_data[94],input,west,M4,0.042,93.996
rxd_data[95],input,west,M4,0.042,94.860
post_valid,input,west,M4,0.042,95.916
post_ready,output,west,M4,0.042,97.212
post_data[0],input,west,M4,0.042,98.460
post_data[1],input,west,M4,0.042,99.708
post_data[2],input,west,M4,0.042,100.956
post_data[3],input,west,M4,0.042,102.204
post_data[4],input,west,M4,0.042,103.452
post_data[5],input,west,M4,0.042,104.700
post_data[6],input,west,M4,0.042,105.948
post_data[7],input,west,M4,0.042,107.244
post_data[8],input,west,M4,0.042,108.492
post_data[9],input,west,M4,0.042,109.740
post_data[10],input,west,M4,0.042,110.988
post_data[11],input,west,M4,0.042,112.236
post_data[12],input,west,M4,0.042,113.484
post_data[13],input,west,M4,0.042,114.732
post_data[14],input,west,M4,0.042,116.028
post_data[15],input,west,M4,0.042,117.276
post_data[16],input,west,M4,0.042,118.524
post_data[17],input,west,M4,0.042,119.772
post_data[18],input,west,M4,0.042,121.020
post_data[19],input,west,M4,0.042,122.268
post_data[20],input,west,M4,0.042,123.516
post_data[21],input,west,M4,0.042,124.764
post_data[22],input,west,M4,0.042,126.060
post_data[23],input,west,M4,0.042,127.308
post_data[24],input,west,M4,0.042,128.556
post_data[25],input,west,M4,0.042,129.804
post_data[26],input,west,M4,0.042,131.052
post_data[27],input,west,M4,0.042,132.300
post_data[28],input,west,M4,0.042,133.548
post_data[29],input,west,M4,0.042,134.796
post_data[30],input,west,M4,0.042,136.092
post_data[31],input,west,M4,0.042,137.340
post_data[32],input,west,M4,0.042,138.588
post_data[33],input,west,M4,0.042,139.836
post_data[34],input,west,M4,0.042,141.084
post_data[35],input,west,M4,0.042,142.332
post_data[36],input,west,M4,0.042,143.580
post_data[37],input,west,M4,0.042,144.876
post_data[38],input,west,M4,0.042,146.124
post_data[39],input,west,M4,0.042,147.372
post_data[40],input,west,M4,0.042,148.620
post_data[41],input,west,M4,0.042,149.868
post_data[42],input,west,M4,0.042,151.116
post_data[43],input,west,M4,0.042,152.364
post_data[44],input,west,M4,0.042,153.612
post_data[45],input,west,M4,0.042,154.908
post_data[46],input,west,M4,0.042,156.156
post_data[47],input,west,M4,0.042,157.404
post_data[48],input,west,M4,0.042,158.652
post_data[49],input,west,M4,0.042,159.900
post_data[50],input,west,M4,0.042,161.148
post_data[51],input,west,M4,0.042,162.396
post_data[52],input,west,M4,0.042,163.644
post_data[53],input,west,M4,0.042,164.940
post_data[54],input,west,M4,0.042,166.188
post_data[55],input,west,M4,0.042,167.436
post_data[56],input,west,M4,0.042,168.684
post_data[57],input,west,M4,0.042,169.932
post_data[58],input,west,M4,0.042,171.180
post_data[59],input,west,M4,0.042,172.428
post_data[60],input,west,M4,0.042,173.724
post_data[61],input,west,M4,0.042,174.972
post_data[62],input,west,M4,0.042,176.220
post_data[63],input,west,M4,0.042,177.468
