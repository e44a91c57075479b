# rsp_top pin order, written by scripts/pin_order.py build/rsp_top/final.def --output build/handoff/base/rsp_top_pin_order.csv
name,direction,edge,layer,x_um,y_um
ack_valid,output,east,M4,297.066,10.764
ack_ready,input,east,M4,297.066,11.196
ack_data[0],output,east,M4,297.066,11.628
ack_data[1],output,east,M4,297.066,12.060
ack_data[2],output,east,M4,297.066,12.492
ack_data[3],output,east,M4,297.066,12.972
ack_data[4],output,east,M4,297.066,13.404
ack_data[5],output,east,M4,297.066,13.836
ack_data[6],output,east,M4,297.066,14.268
ack_data[7],output,east,M4,297.066,14.700
ack_data[8],output,east,M4,297.066,15.132
ack_data[9],output,east,M4,297.066,15.612
ack_data[10],output,east,M4,297.066,16.044
ack_data[11],output,east,M4,297.066,16.476
ack_data[12],output,east,M4,297.066,16.908
ack_data[13],output,east,M4,297.066,17.340
ack_data[14],output,east,M4,297.066,17.772
ack_data[15],output,east,M4,297.066,18.252
ack_data[16],output,east,M4,297.066,18.684
ack_data[17],output,east,M4,297.066,19.116
ack_data[18],output,east,M4,297.066,19.548
ack_data[19],output,east,M4,297.066,19.980
ack_data[20],output,east,M4,297.066,20.460
ack_data[21],output,east,M4,297.066,20.892
ack_data[22],output,east,M4,297.066,21.324
ack_data[23],output,east,M4,297.066,21.756
ack_data[24],output,east,M4,297.066,22.188
ack_data[25],output,east,M4,297.066,22.620
ack_data[26],output,east,M4,297.066,23.100
ack_data[27],output,east,M4,297.066,23.532
ack_data[28],output,east,M4,297.066,23.964
ack_data[29],output,east,M4,297.066,24.396
ack_data[30],output,east,M4,297.066,24.828
ack_data[31],output,east,M4,297.066,25.260
ack_data[32],output,east,M4,297.066,25.740
ack_data[33],output,east,M4,297.066,26.172
ack_data[34],output,east,M4,297.066,26.604
ack_data[35],output,east,M4,297.066,27.036
ack_data[36],output,east,M4,297.066,27.468
ack_data[37],output,east,M4,297.066,27.900
ack_data[38],output,east,M4,297.066,28.380
ack_data[39],output,east,M4,297.066,28.812
ack_data[40],output,east,M4,297.066,29.244
ack_data[41],output,east,M4,297.066,29.676
ack_data[42],output,east,M4,297.066,30.108
ack_data[43],output,east,M4,297.066,30.588
ack_data[44],output,east,M4,297.066,31.020
ack_data[45],output,east,M4,297.066,31.452
ack_data[46],output,east,M4,297.066,31.884
ack_data[47],output,east,M4,297.066,32.316
ack_data[48],output,east,M4,297.066,32.748
ack_data[49],output,east,M4,297.066,33.228
ack_data[50],output,east,M4,297.066,33.660
ack_data[51],output,east,M4,297.066,34.092
ack_data[52],output,east,M4,297.066,34.524
ack_data[53],output,east,M4,297.066,34.956
ack_data[54],output,east,M4,297.066,35.388
ack_data[55],output,east,M4,297.066,35.868
ack_data[56],output,east,M4,297.066,36.300
ack_data[57],output,east,M4,297.066,36.732
ack_data[58],output,east,M4,297.066,37.164
ack_data[59],output,east,M4,297.066,37.596
ack_data[60],output,east,M4,297.066,38.028
ack_data[61],output,east,M4,297.066,38.508
ack_data[62],output,east,M4,297.066,38.940
ack_data[63],output,east,M4,297.066,39.372
ack_data[64],output,east,M4,297.066,39.804
ack_data[65],output,east,M4,297.066,40.236
ack_data[66],output,east,M4,297.066,40.668
ack_data[67],output,east,M4,297.066,41.148
ack_data[68],output,east,M4,297.066,41.580
ack_data[69],output,east,M4,297.066,42.012
ack_data[70],output,east,M4,297.066,42.444
ack_data[71],output,east,M4,297.066,42.876
ack_data[72],output,east,M4,297.066,43.356
ack_data[73],output,east,M4,297.066,43.788
ack_data[74],output,east,M4,297.066,44.220
ack_data[75],output,east,M4,297.066,44.652
ack_data[76],output,east,M4,297.066,45.084
ack_data[77],output,east,M4,297.066,45.516
ack_data[78],output,east,M4,297.066,45.996
ack_data[79],output,east,M4,297.066,46.428
ack_data[80],output,east,M4,297.066,46.860
ack_data[81],output,east,M4,297.066,47.292
ack_data[82],output,east,M4,297.066,47.724
ack_data[83],output,east,M4,297.066,48.156
ack_data[84],output,east,M4,297.066,48.636
ack_data[85],output,east,M4,297.066,49.068
ack_data[86],output,east,M4,297.066,49.500
ack_data[87],output,east,M4,297.066,49.932
ack_data[88],output,east,M4,297.066,50.364
ack_data[89],output,east,M4,297.066,50.796
ack_data[90],output,east,M4,297.066,51.276
ack_data[91],output,east,M4,297.066,51.708
ack_data[92],output,east,M4,297.066,52.140
ack_data[93],output,east,M4,297.066,52.572
ack_data[94],output,east,M4,297.066,53.004
ack_data[95],output,east,M4,297.066,53.484
ack_data[96],output,east,M4,297.066,53.916
ack_data[97],output,east,M4,297.066,54.348
ack_data[98],output,east,M4,297.066,54.780
ack_data[99],output,east,M4,297.066,55.212
ack_data[100],output,east,M4,297.066,55.644
ack_data[101],output,east,M4,297.066,56.124
ack_data[102],output,east,M4,297.066,56.556
ack_data[103],output,east,M4,297.066,56.988
ack_data[104],output,east,M4,297.066,57.420
ack_data[105],output,east,M4,297.066,57.852
ack_data[106],output,east,M4,297.066,58.284
ack_data[107],output,east,M4,297.066,58.764
ack_data[108],output,east,M4,297.066,59.196
ack_data[109],output,east,M4,297.066,59.628
ack_data[110],output,east,M4,297.066,60.060
ack_data[111],output,east,M4,297.066,60.492
ack_data[112],output,east,M4,297.066,60.924
ack_data[113],output,east,M4,297.066,61.404
ack_data[114],output,east,M4,297.066,61.836
ack_data[115],output,east,M4,297.066,62.268
ack_data[116],output,east,M4,297.066,62.700
ack_data[117],output,east,M4,297.066,63.132
ack_data[118],output,east,M4,297.066,63.564
ack_data[119],output,east,M4,297.066,64.044
ack_data[120],output,east,M4,297.066,64.476
ack_data[121],output,east,M4,297.066,64.908
ack_data[122],output,east,M4,297.066,65.340
ack_data[123],output,east,M4,297.066,65.772
ack_data[124],output,east,M4,297.066,66.252
ack_data[125],output,east,M4,297.066,66.684
ack_data[126],output,east,M4,297.066,67.116
ack_data[127],output,east,M4,297.066,67.548
cpl_tvalid,output,east,M4,297.066,67.980
cpl_tready,input,east,M4,297.066,68.412
cpl_tdata[0],output,east,M4,297.066,68.844
cpl_tdata[1],output,east,M4,297.066,69.276
cpl_tdata[2],output,east,M4,297.066,69.708
cpl_tdata[3],output,east,M4,297.066,70.140
cpl_tdata[4],output,east,M4,297.066,70.524
cpl_tdata[5],output,east,M4,297.066,70.956
cpl_tdata[6],output,east,M4,297.066,71.388
cpl_tdata[7],output,east,M4,297.066,71.820
cpl_tdata[8],output,east,M4,297.066,72.252
cpl_tdata[9],output,east,M4,297.066,72.684
cpl_tdata[10],output,east,M4,297.066,73.116
cpl_tdata[11],output,east,M4,297.066,73.548
cpl_tdata[12],output,east,M4,297.066,73.980
cpl_tdata[13],output,east,M4,297.066,74.412
cpl_tdata[14],output,east,M4,297.066,74.796
cpl_tdata[15],output,east,M4,297.066,75.228
cpl_tdata[16],output,east,M4,297.066,75.660
cpl_tdata[17],output,east,M4,297.066,76.092
cpl_tdata[18],output,east,M4,297.066,76.524
cpl_tdata[19],output,east,M4,297.066,76.956
cpl_tdata[20],output,east,M4,297.066,77.388
cpl_tdata[21],output,east,M4,297.066,77.820
cpl_tdata[22],output,east,M4,297.066,78.252
cpl_tdata[23],output,east,M4,297.066,78.684
cpl_tdata[24],output,east,M4,297.066,79.068
cpl_tdata[25],output,east,M4,297.066,79.500
cpl_tdata[26],output,east,M4,297.066,79.932
cpl_tdata[27],output,east,M4,297.066,80.364
cpl_tdata[28],output,east,M4,297.066,80.796
cpl_tdata[29],output,east,M4,297.066,81.228
cpl_tdata[30],output,east,M4,297.066,81.660
cpl_tdata[31],output,east,M4,297.066,82.092
cpl_tdata[32],output,east,M4,297.066,82.524
cpl_tdata[33],output,east,M4,297.066,82.956
cpl_tdata[34],output,east,M4,297.066,83.340
cpl_tdata[35],output,east,M4,297.066,83.772
cpl_tdata[36],output,east,M4,297.066,84.204
cpl_tdata[37],output,east,M4,297.066,84.636
cpl_tdata[38],output,east,M4,297.066,85.068
cpl_tdata[39],output,east,M4,297.066,85.500
cpl_tdata[40],output,east,M4,297.066,85.932
cpl_tdata[41],output,east,M4,297.066,86.364
cpl_tdata[42],output,east,M4,297.066,86.796
cpl_tdata[43],output,east,M4,297.066,87.228
cpl_tdata[44],output,east,M4,297.066,87.612
cpl_tdata[45],output,east,M4,297.066,88.044
cpl_tdata[46],output,east,M4,297.066,88.476
cpl_tdata[47],output,east,M4,297.066,88.908
cpl_tdata[48],output,east,M4,297.066,89.340
cpl_tdata[49],output,east,M4,297.066,89.772
cpl_tdata[50],output,east,M4,297.066,90.204
cpl_tdata[51],output,east,M4,297.066,90.636
cpl_tdata[52],output,east,M4,297.066,91.068
cpl_tdata[53],output,east,M4,297.066,91.500
cpl_tdata[54],output,east,M4,297.066,91.884
cpl_tdata[55],output,east,M4,297.066,92.316
cpl_tdata[56],output,east,M4,297.066,92.748
cpl_tdata[57],output,east,M4,297.066,93.180
cpl_tdata[58],output,east,M4,297.066,93.612
cpl_tdata[59],output,east,M4,297.066,94.044
cpl_tdata[60],output,east,M4,297.066,94.476
cpl_tdata[61],output,east,M4,297.066,94.908
cpl_tdata[62],output,east,M4,297.066,95.340
cpl_tdata[63],output,east,M4,297.066,95.772
cpl_tlast,output,east,M4,297.066,96.156
ahb_haddr[0],input,south,M5,30.012,0.042
ahb_haddr[1],input,south,M5,30.444,0.042
ahb_haddr[2],input,south,M5,30.876,0.042
ahb_haddr[3],input,south,M5,31.308,0.042
ahb_haddr[4],input,south,M5,31.740,0.042
ahb_haddr[5],input,south,M5,32.172,0.042
ahb_haddr[6],input,south,M5,32.556,0.042
ahb_haddr[7],input,south,M5,32.988,0.042
ahb_haddr[8],input,south,M5,33.420,0.042
ahb_haddr[9],input,south,M5,33.852,0.042
ahb_haddr[10],input,south,M5,34.284,0.042
ahb_haddr[11],input,south,M5,34.716,0.042
ahb_hrdata[0],output,south,M5,35.148,0.042
ahb_hrdata[1],output,south,M5,35.532,0.042
ahb_hrdata[2],output,south,M5,35.964,0.042
ahb_hrdata[3],output,south,M5,36.396,0.042
ahb_hrdata[4],output,south,M5,36.828,0.042
ahb_hrdata[5],output,south,M5,37.260,0.042
ahb_hrdata[6],output,south,M5,37.692,0.042
ahb_hrdata[7],output,south,M5,38.124,0.042
ahb_hrdata[8],output,south,M5,38.556,0.042
ahb_hrdata[9],output,south,M5,38.940,0.042
ahb_hrdata[10],output,south,M5,39.372,0.042
ahb_hrdata[11],output,south,M5,39.804,0.042
ahb_hrdata[12],output,south,M5,40.236,0.042
ahb_hrdata[13],output,south,M5,40.668,0.042
ahb_hrdata[14],output,south,M5,41.100,0.042
ahb_hrdata[15],output,south,M5,41.532,0.042
ahb_hrdata[16],output,south,M5,41.916,0.042
ahb_hrdata[17],output,south,M5,42.348,0.042
ahb_hrdata[18],output,south,M5,42.780,0.042
ahb_hrdata[19],output,south,M5,43.212,0.042
ahb_hrdata[20],output,south,M5,43.644,0.042
ahb_hrdata[21],output,south,M5,44.076,0.042
ahb_hrdata[22],output,south,M5,44.508,0.042
ahb_hrdata[23],output,south,M5,44.892,0.042
ahb_hrdata[24],output,south,M5,45.324,0.042
ahb_hrdata[25],output,south,M5,45.756,0.042
ahb_hrdata[26],output,south,M5,46.188,0.042
ahb_hrdata[27],output,south,M5,46.620,0.042
ahb_hrdata[28],output,south,M5,47.052,0.042
ahb_hrdata[29],output,south,M5,47.484,0.042
ahb_hrdata[30],output,south,M5,47.916,0.042
ahb_hrdata[31],output,south,M5,48.300,0.042
ahb_hready,input,south,M5,48.732,0.042
ahb_hreadyout,output,south,M5,49.164,0.042
ahb_hresp,output,south,M5,49.596,0.042
ahb_hsel,input,south,M5,50.028,0.042
ahb_hsize[0],input,south,M5,50.460,0.042
ahb_hsize[1],input,south,M5,50.892,0.042
ahb_hsize[2],input,south,M5,51.276,0.042
ahb_htrans[0],input,south,M5,51.708,0.042
ahb_htrans[1],input,south,M5,52.140,0.042
ahb_hwdata[0],input,south,M5,52.572,0.042
ahb_hwdata[1],input,south,M5,53.004,0.042
ahb_hwdata[2],input,south,M5,53.436,0.042
ahb_hwdata[3],input,south,M5,53.868,0.042
ahb_hwdata[4],input,south,M5,54.300,0.042
ahb_hwdata[5],input,south,M5,54.684,0.042
ahb_hwdata[6],input,south,M5,55.116,0.042
ahb_hwdata[7],input,south,M5,55.548,0.042
ahb_hwdata[8],input,south,M5,55.980,0.042
ahb_hwdata[9],input,south,M5,56.412,0.042
ahb_hwdata[10],input,south,M5,56.844,0.042
ahb_hwdata[11],input,south,M5,57.276,0.042
ahb_hwdata[12],input,south,M5,57.660,0.042
ahb_hwdata[13],input,south,M5,58.092,0.042
ahb_hwdata[14],input,south,M5,58.524,0.042
ahb_hwdata[15],input,south,M5,58.956,0.042
ahb_hwdata[16],input,south,M5,59.388,0.042
ahb_hwdata[17],input,south,M5,59.820,0.042
ahb_hwdata[18],input,south,M5,60.252,0.042
ahb_hwdata[19],input,south,M5,60.684,0.042
ahb_hwdata[20],input,south,M5,61.068,0.042
ahb_hwdata[21],input,south,M5,61.500,0.042
ahb_hwdata[22],input,south,M5,61.932,0.042
ahb_hwdata[23],input,south,M5,62.364,0.042
ahb_hwdata[24],input,south,M5,62.796,0.042
ahb_hwdata[25],input,south,M5,63.228,0.042
ahb_hwdata[26],input,south,M5,63.660,0.042
ahb_hwdata[27],input,south,M5,64.044,0.042
ahb_hwdata[28],input,south,M5,64.476,0.042
ahb_hwdata[29],input,south,M5,64.908,0.042
ahb_hwdata[30],input,south,M5,65.340,0.042
ahb_hwdata[31],input,south,M5,65.772,0.042
ahb_hwrite,input,south,M5,66.204,0.042
fab_clk,input,south,M5,66.636,0.042
fab_rst_n,input,south,M5,67.068,0.042
scan_in[0],input,south,M5,68.412,0.042
scan_in[1],input,south,M5,70.764,0.042
scan_in[2],input,south,M5,73.116,0.042
scan_in[3],input,south,M5,75.468,0.042
scan_out[0],output,south,M5,77.772,0.042
scan_out[1],output,south,M5,80.124,0.042
scan_out[2],output,south,M5,82.476,0.042
scan_out[3],output,south,M5,84.828,0.042
scan_in[8],input,south,M5,87.132,0.042
scan_in[9],input,south,M5,89.484,0.042
scan_in[10],input,south,M5,91.836,0.042
scan_in[11],input,south,M5,94.188,0.042
scan_out[8],output,south,M5,96.492,0.042
scan_out[9],output,south,M5,98.844,0.042
scan_out[10],output,south,M5,101.196,0.042
scan_out[11],output,south,M5,103.548,0.042
core_clk,input,south,M5,106.140,0.042
core_rst_n,input,south,M5,109.020,0.042
scan_en,input,south,M5,111.900,0.042
scan_mode,input,south,M5,114.780,0.042
scan_in[4],input,south,M5,117.372,0.042
scan_in[5],input,south,M5,119.724,0.042
scan_in[6],input,south,M5,122.076,0.042
scan_in[7],input,south,M5,124.380,0.042
scan_out[4],output,south,M5,126.732,0.042
scan_out[5],output,south,M5,129.084,0.042
scan_out[6],output,south,M5,131.436,0.042
scan_out[7],output,south,M5,133.740,0.042
scan_in[12],input,south,M5,136.092,0.042
scan_in[13],input,south,M5,138.444,0.042
scan_in[14],input,south,M5,140.796,0.042
scan_in[15],input,south,M5,143.148,0.042
scan_out[12],output,south,M5,145.452,0.042
scan_out[13],output,south,M5,147.804,0.042
scan_out[14],output,south,M5,150.156,0.042
scan_out[15],output,south,M5,152.508,0.042
scan_in[20],input,south,M5,156.012,0.042
scan_in[21],input,south,M5,160.668,0.042
scan_in[22],input,south,M5,165.372,0.042
scan_in[23],input,south,M5,170.028,0.042
scan_out[20],output,south,M5,174.732,0.042
scan_out[21],output,south,M5,179.388,0.042
scan_out[22],output,south,M5,184.092,0.042
scan_out[23],output,south,M5,188.748,0.042
scan_in[16],input,south,M5,208.380,0.042
scan_in[17],input,south,M5,219.852,0.042
scan_in[18],input,south,M5,231.324,0.042
scan_in[19],input,south,M5,242.844,0.042
scan_out[16],output,south,M5,254.316,0.042
scan_out[17],output,south,M5,265.836,0.042
scan_out[18],output,south,M5,277.308,0.042
scan_out[19],output,south,M5,288.828,0.042
rxd_valid,input,west,M4,0.042,10.956
rxd_ready,output,west,M4,0.042,11.772
rxd_data[0],input,west,M4,0.042,12.636
rxd_data[1],input,west,M4,0.042,13.452
rxd_data[2],input,west,M4,0.042,14.316
rxd_data[3],input,west,M4,0.042,15.132
rxd_data[4],input,west,M4,0.042,15.996
rxd_data[5],input,west,M4,0.042,16.812
rxd_data[6],input,west,M4,0.042,17.676
rxd_data[7],input,west,M4,0.042,18.492
rxd_data[8],input,west,M4,0.042,19.356
rxd_data[9],input,west,M4,0.042,20.172
rxd_data[10],input,west,M4,0.042,21.036
rxd_data[11],input,west,M4,0.042,21.852
rxd_data[12],input,west,M4,0.042,22.716
rxd_data[13],input,west,M4,0.042,23.532
rxd_data[14],input,west,M4,0.042,24.396
rxd_data[15],input,west,M4,0.042,25.212
rxd_data[16],input,west,M4,0.042,26.028
rxd_data[17],input,west,M4,0.042,26.892
rxd_data[18],input,west,M4,0.042,27.708
rxd_data[19],input,west,M4,0.042,28.572
rxd_data[20],input,west,M4,0.042,29.388
rxd_data[21],input,west,M4,0.042,30.252
rxd_data[22],input,west,M4,0.042,31.068
rxd_data[23],input,west,M4,0.042,31.932
rxd_data[24],input,west,M4,0.042,32.748
rxd_data[25],input,west,M4,0.042,33.612
rxd_data[26],input,west,M4,0.042,34.428
rxd_data[27],input,west,M4,0.042,35.292
rxd_data[28],input,west,M4,0.042,36.108
rxd_data[29],input,west,M4,0.042,36.972
rxd_data[30],input,west,M4,0.042,37.788
rxd_data[31],input,west,M4,0.042,38.652
rxd_data[32],input,west,M4,0.042,39.468
rxd_data[33],input,west,M4,0.042,40.332
rxd_data[34],input,west,M4,0.042,41.148
rxd_data[35],input,west,M4,0.042,42.012
rxd_data[36],input,west,M4,0.042,42.828
rxd_data[37],input,west,M4,0.042,43.692
rxd_data[38],input,west,M4,0.042,44.508
rxd_data[39],input,west,M4,0.042,45.324
rxd_data[40],input,west,M4,0.042,46.188
rxd_data[41],input,west,M4,0.042,47.004
rxd_data[42],input,west,M4,0.042,47.868
rxd_data[43],input,west,M4,0.042,48.684
rxd_data[44],input,west,M4,0.042,49.548
rxd_data[45],input,west,M4,0.042,50.364
rxd_data[46],input,west,M4,0.042,51.228
rxd_data[47],input,west,M4,0.042,52.044
rxd_data[48],input,west,M4,0.042,52.908
rxd_data[49],input,west,M4,0.042,53.724
rxd_data[50],input,west,M4,0.042,54.588
rxd_data[51],input,west,M4,0.042,55.404
rxd_data[52],input,west,M4,0.042,56.268
rxd_data[53],input,west,M4,0.042,57.084
rxd_data[54],input,west,M4,0.042,57.948
rxd_data[55],input,west,M4,0.042,58.764
rxd_data[56],input,west,M4,0.042,59.628
rxd_data[57],input,west,M4,0.042,60.444
rxd_data[58],input,west,M4,0.042,61.308
rxd_data[59],input,west,M4,0.042,62.124
rxd_data[60],input,west,M4,0.042,62.940
rxd_data[61],input,west,M4,0.042,63.804
rxd_data[62],input,west,M4,0.042,64.620
rxd_data[63],input,west,M4,0.042,65.484
rxd_data[64],input,west,M4,0.042,66.300
rxd_data[65],input,west,M4,0.042,67.164
rxd_data[66],input,west,M4,0.042,67.980
rxd_data[67],input,west,M4,0.042,68.844
rxd_data[68],input,west,M4,0.042,69.660
rxd_data[69],input,west,M4,0.042,70.524
rxd_data[70],input,west,M4,0.042,71.340
rxd_data[71],input,west,M4,0.042,72.204
rxd_data[72],input,west,M4,0.042,73.020
rxd_data[73],input,west,M4,0.042,73.884
rxd_data[74],input,west,M4,0.042,74.700
rxd_data[75],input,west,M4,0.042,75.564
rxd_data[76],input,west,M4,0.042,76.380
rxd_data[77],input,west,M4,0.042,77.244
rxd_data[78],input,west,M4,0.042,78.060
rxd_data[79],input,west,M4,0.042,78.924
rxd_data[80],input,west,M4,0.042,79.740
rxd_data[81],input,west,M4,0.042,80.604
rxd_data[82],input,west,M4,0.042,81.420
rxd_data[83],input,west,M4,0.042,82.236
rxd_data[84],input,west,M4,0.042,83.100
rxd_data[85],input,west,M4,0.042,83.916
rxd_data[86],input,west,M4,0.042,84.780
rxd_data[87],input,west,M4,0.042,85.596
rxd_data[88],input,west,M4,0.042,86.460
rxd_data[89],input,west,M4,0.042,87.276
rxd_data[90],input,west,M4,0.042,88.140
rxd_data[91],input,west,M4,0.042,88.956
rxd_data[92],input,west,M4,0.042,89.820
rxd_data[93],input,west,M4,0.042,90.636
rxd_data[94],input,west,M4,0.042,91.500
rxd_data[95],input,west,M4,0.042,92.316
post_valid,input,west,M4,0.042,93.372
post_ready,output,west,M4,0.042,94.572
post_data[0],input,west,M4,0.042,95.772
post_data[1],input,west,M4,0.042,97.020
post_data[2],input,west,M4,0.042,98.220
post_data[3],input,west,M4,0.042,99.420
post_data[4],input,west,M4,0.042,100.668
post_data[5],input,west,M4,0.042,101.868
post_data[6],input,west,M4,0.042,103.068
post_data[7],input,west,M4,0.042,104.268
post_data[8],input,west,M4,0.042,105.516
post_data[9],input,west,M4,0.042,106.716
post_data[10],input,west,M4,0.042,107.916
post_data[11],input,west,M4,0.042,109.164
post_data[12],input,west,M4,0.042,110.364
post_data[13],input,west,M4,0.042,111.564
post_data[14],input,west,M4,0.042,112.812
post_data[15],input,west,M4,0.042,114.012
post_data[16],input,west,M4,0.042,115.212
post_data[17],input,west,M4,0.042,116.460
post_data[18],input,west,M4,0.042,117.660
post_data[19],input,west,M4,0.042,118.860
post_data[20],input,west,M4,0.042,120.108
post_data[21],input,west,M4,0.042,121.308
post_data[22],input,west,M4,0.042,122.508
post_data[23],input,west,M4,0.042,123.756
post_data[24],input,west,M4,0.042,124.956
post_data[25],input,west,M4,0.042,126.156
post_data[26],input,west,M4,0.042,127.404
post_data[27],input,west,M4,0.042,128.604
post_data[28],input,west,M4,0.042,129.804
post_data[29],input,west,M4,0.042,131.052
post_data[30],input,west,M4,0.042,132.252
post_data[31],input,west,M4,0.042,133.452
post_data[32],input,west,M4,0.042,134.700
post_data[33],input,west,M4,0.042,135.900
post_data[34],input,west,M4,0.042,137.100
post_data[35],input,west,M4,0.042,138.300
post_data[36],input,west,M4,0.042,139.548
post_data[37],input,west,M4,0.042,140.748
post_data[38],input,west,M4,0.042,141.948
post_data[39],input,west,M4,0.042,143.196
post_data[40],input,west,M4,0.042,144.396
post_data[41],input,west,M4,0.042,145.596
post_data[42],input,west,M4,0.042,146.844
post_data[43],input,west,M4,0.042,148.044
post_data[44],input,west,M4,0.042,149.244
post_data[45],input,west,M4,0.042,150.492
post_data[46],input,west,M4,0.042,151.692
post_data[47],input,west,M4,0.042,152.892
post_data[48],input,west,M4,0.042,154.140
post_data[49],input,west,M4,0.042,155.340
post_data[50],input,west,M4,0.042,156.540
post_data[51],input,west,M4,0.042,157.788
post_data[52],input,west,M4,0.042,158.988
post_data[53],input,west,M4,0.042,160.188
post_data[54],input,west,M4,0.042,161.436
post_data[55],input,west,M4,0.042,162.636
post_data[56],input,west,M4,0.042,163.836
post_data[57],input,west,M4,0.042,165.084
post_data[58],input,west,M4,0.042,166.284
post_data[59],input,west,M4,0.042,167.484
post_data[60],input,west,M4,0.042,168.684
post_data[61],input,west,M4,0.042,169.932
post_data[62],input,west,M4,0.042,171.132
post_data[63],input,west,M4,0.042,172.332
