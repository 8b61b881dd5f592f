# xpic_cru pin order, written by scripts/pin_order.py from the final DEF
# pin              direction edge  layer        x_um       y_um
main_valid         input     west  Metal3      0.360    635.880
main_i[11]         input     west  Metal3      0.360    631.680
main_i[10]         input     west  Metal3      0.360    627.480
main_i[9]          input     west  Metal3      0.360    623.280
main_i[8]          input     west  Metal3      0.360    619.080
main_i[7]          input     west  Metal3      0.360    614.880
main_i[6]          input     west  Metal3      0.360    610.680
main_i[5]          input     west  Metal3      0.360    606.480
main_i[4]          input     west  Metal3      0.360    602.280
main_i[3]          input     west  Metal3      0.360    598.080
main_i[2]          input     west  Metal3      0.360    593.880
main_i[1]          input     west  Metal3      0.360    589.680
main_i[0]          input     west  Metal3      0.360    585.480
main_q[11]         input     west  Metal3      0.360    581.280
main_q[10]         input     west  Metal3      0.360    577.080
main_q[9]          input     west  Metal3      0.360    572.880
main_q[8]          input     west  Metal3      0.360    568.680
main_q[7]          input     west  Metal3      0.360    564.480
main_q[6]          input     west  Metal3      0.360    560.280
main_q[5]          input     west  Metal3      0.360    556.080
main_q[4]          input     west  Metal3      0.360    551.880
main_q[3]          input     west  Metal3      0.360    547.680
main_q[2]          input     west  Metal3      0.360    543.480
main_q[1]          input     west  Metal3      0.360    539.280
main_q[0]          input     west  Metal3      0.360    535.080
cross_valid        input     west  Metal3      0.360    530.880
cross_frame        input     west  Metal3      0.360    526.680
cross_i[11]        input     west  Metal3      0.360    522.480
cross_i[10]        input     west  Metal3      0.360    518.280
cross_i[9]         input     west  Metal3      0.360    514.080
cross_i[8]         input     west  Metal3      0.360    509.880
cross_i[7]         input     west  Metal3      0.360    505.680
cross_i[6]         input     west  Metal3      0.360    501.480
cross_i[5]         input     west  Metal3      0.360    497.280
cross_i[4]         input     west  Metal3      0.360    493.080
cross_i[3]         input     west  Metal3      0.360    488.880
cross_i[2]         input     west  Metal3      0.360    484.680
cross_i[1]         input     west  Metal3      0.360    480.480
cross_i[0]         input     west  Metal3      0.360    476.280
cross_q[11]        input     west  Metal3      0.360    472.080
cross_q[10]        input     west  Metal3      0.360    467.880
cross_q[9]         input     west  Metal3      0.360    463.680
cross_q[8]         input     west  Metal3      0.360    459.480
cross_q[7]         input     west  Metal3      0.360    455.280
cross_q[6]         input     west  Metal3      0.360    451.080
cross_q[5]         input     west  Metal3      0.360    446.880
cross_q[4]         input     west  Metal3      0.360    442.680
cross_q[3]         input     west  Metal3      0.360    438.480
cross_q[2]         input     west  Metal3      0.360    434.280
cross_q[1]         input     west  Metal3      0.360    430.080
cross_q[0]         input     west  Metal3      0.360    425.880
out_valid          output    east  Metal3   1578.840    585.480
out_lock           output    east  Metal3   1578.840    581.280
out_i[11]          output    east  Metal3   1578.840    577.080
out_i[10]          output    east  Metal3   1578.840    572.880
out_i[9]           output    east  Metal3   1578.840    568.680
out_i[8]           output    east  Metal3   1578.840    564.480
out_i[7]           output    east  Metal3   1578.840    560.280
out_i[6]           output    east  Metal3   1578.840    556.080
out_i[5]           output    east  Metal3   1578.840    551.880
out_i[4]           output    east  Metal3   1578.840    547.680
out_i[3]           output    east  Metal3   1578.840    543.480
out_i[2]           output    east  Metal3   1578.840    539.280
out_i[1]           output    east  Metal3   1578.840    535.080
out_i[0]           output    east  Metal3   1578.840    530.880
out_q[11]          output    east  Metal3   1578.840    526.680
out_q[10]          output    east  Metal3   1578.840    522.480
out_q[9]           output    east  Metal3   1578.840    518.280
out_q[8]           output    east  Metal3   1578.840    514.080
out_q[7]           output    east  Metal3   1578.840    509.880
out_q[6]           output    east  Metal3   1578.840    505.680
out_q[5]           output    east  Metal3   1578.840    501.480
out_q[4]           output    east  Metal3   1578.840    497.280
out_q[3]           output    east  Metal3   1578.840    493.080
out_q[2]           output    east  Metal3   1578.840    488.880
out_q[1]           output    east  Metal3   1578.840    484.680
out_q[0]           output    east  Metal3   1578.840    480.480
reg_clk            input     north Metal2     20.160   1061.820
reg_rst_n          input     north Metal2     22.080   1061.820
reg_req            input     north Metal2     24.000   1061.820
reg_write          input     north Metal2     25.920   1061.820
reg_addr[7]        input     north Metal2     27.840   1061.820
reg_addr[6]        input     north Metal2     29.760   1061.820
reg_addr[5]        input     north Metal2     31.680   1061.820
reg_addr[4]        input     north Metal2     33.600   1061.820
reg_addr[3]        input     north Metal2     35.520   1061.820
reg_addr[2]        input     north Metal2     37.440   1061.820
reg_addr[1]        input     north Metal2     39.360   1061.820
reg_addr[0]        input     north Metal2     41.280   1061.820
reg_wdata[31]      input     north Metal2     43.200   1061.820
reg_wdata[30]      input     north Metal2     45.120   1061.820
reg_wdata[29]      input     north Metal2     47.040   1061.820
reg_wdata[28]      input     north Metal2     48.960   1061.820
reg_wdata[27]      input     north Metal2     50.880   1061.820
reg_wdata[26]      input     north Metal2     52.800   1061.820
reg_wdata[25]      input     north Metal2     54.720   1061.820
reg_wdata[24]      input     north Metal2     56.640   1061.820
reg_wdata[23]      input     north Metal2     58.560   1061.820
reg_wdata[22]      input     north Metal2     60.480   1061.820
reg_wdata[21]      input     north Metal2     62.400   1061.820
reg_wdata[20]      input     north Metal2     64.320   1061.820
reg_wdata[19]      input     north Metal2     66.240   1061.820
reg_wdata[18]      input     north Metal2     68.160   1061.820
reg_wdata[17]      input     north Metal2     70.080   1061.820
reg_wdata[16]      input     north Metal2     72.000   1061.820
reg_wdata[15]      input     north Metal2     73.920   1061.820
reg_wdata[14]      input     north Metal2     75.840   1061.820
reg_wdata[13]      input     north Metal2     77.760   1061.820
reg_wdata[12]      input     north Metal2     79.680   1061.820
reg_wdata[11]      input     north Metal2     81.600   1061.820
reg_wdata[10]      input     north Metal2     83.520   1061.820
reg_wdata[9]       input     north Metal2     85.440   1061.820
reg_wdata[8]       input     north Metal2     87.360   1061.820
reg_wdata[7]       input     north Metal2     89.280   1061.820
reg_wdata[6]       input     north Metal2     91.200   1061.820
reg_wdata[5]       input     north Metal2     93.120   1061.820
reg_wdata[4]       input     north Metal2     95.040   1061.820
reg_wdata[3]       input     north Metal2     96.960   1061.820
reg_wdata[2]       input     north Metal2     98.880   1061.820
reg_wdata[1]       input     north Metal2    100.800   1061.820
reg_wdata[0]       input     north Metal2    102.720   1061.820
reg_ack            output    north Metal2    104.640   1061.820
reg_rdata[31]      output    north Metal2    106.560   1061.820
reg_rdata[30]      output    north Metal2    108.480   1061.820
reg_rdata[29]      output    north Metal2    110.400   1061.820
reg_rdata[28]      output    north Metal2    112.320   1061.820
reg_rdata[27]      output    north Metal2    114.240   1061.820
reg_rdata[26]      output    north Metal2    116.160   1061.820
reg_rdata[25]      output    north Metal2    118.080   1061.820
reg_rdata[24]      output    north Metal2    120.000   1061.820
reg_rdata[23]      output    north Metal2    121.920   1061.820
reg_rdata[22]      output    north Metal2    123.840   1061.820
reg_rdata[21]      output    north Metal2    125.760   1061.820
reg_rdata[20]      output    north Metal2    127.680   1061.820
reg_rdata[19]      output    north Metal2    129.600   1061.820
reg_rdata[18]      output    north Metal2    131.520   1061.820
reg_rdata[17]      output    north Metal2    133.440   1061.820
reg_rdata[16]      output    north Metal2    135.360   1061.820
reg_rdata[15]      output    north Metal2    137.280   1061.820
reg_rdata[14]      output    north Metal2    139.200   1061.820
reg_rdata[13]      output    north Metal2    141.120   1061.820
reg_rdata[12]      output    north Metal2    143.040   1061.820
reg_rdata[11]      output    north Metal2    144.960   1061.820
reg_rdata[10]      output    north Metal2    146.880   1061.820
reg_rdata[9]       output    north Metal2    148.800   1061.820
reg_rdata[8]       output    north Metal2    150.720   1061.820
reg_rdata[7]       output    north Metal2    152.640   1061.820
reg_rdata[6]       output    north Metal2    154.560   1061.820
reg_rdata[5]       output    north Metal2    156.480   1061.820
reg_rdata[4]       output    north Metal2    158.400   1061.820
reg_rdata[3]       output    north Metal2    160.320   1061.820
reg_rdata[2]       output    north Metal2    162.240   1061.820
reg_rdata[1]       output    north Metal2    164.160   1061.820
reg_rdata[0]       output    north Metal2    166.080   1061.820
scan_en            input     north Metal2    168.000   1061.820
test_mode          input     north Metal2    169.920   1061.820
scan_in[7]         input     north Metal2    171.840   1061.820
scan_in[6]         input     north Metal2    173.760   1061.820
scan_in[5]         input     north Metal2    175.680   1061.820
scan_in[4]         input     north Metal2    177.600   1061.820
scan_in[3]         input     north Metal2    179.520   1061.820
scan_in[2]         input     north Metal2    181.440   1061.820
scan_in[1]         input     north Metal2    183.360   1061.820
scan_in[0]         input     north Metal2    185.280   1061.820
scan_out[7]        output    north Metal2    187.200   1061.820
scan_out[6]        output    north Metal2    189.120   1061.820
scan_out[5]        output    north Metal2    191.040   1061.820
scan_out[4]        output    north Metal2    192.960   1061.820
scan_out[3]        output    north Metal2    194.880   1061.820
scan_out[2]        output    north Metal2    196.800   1061.820
scan_out[1]        output    north Metal2    198.720   1061.820
scan_out[0]        output    north Metal2    200.640   1061.820
bist_en            input     north Metal2    202.560   1061.820
bist_sel[2]        input     north Metal2    204.480   1061.820
bist_sel[1]        input     north Metal2    206.400   1061.820
bist_sel[0]        input     north Metal2    208.320   1061.820
bist_men           input     north Metal2    210.240   1061.820
bist_wen           input     north Metal2    212.160   1061.820
bist_ren           input     north Metal2    214.080   1061.820
bist_addr[7]       input     north Metal2    216.000   1061.820
bist_addr[6]       input     north Metal2    217.920   1061.820
bist_addr[5]       input     north Metal2    219.840   1061.820
bist_addr[4]       input     north Metal2    221.760   1061.820
bist_addr[3]       input     north Metal2    223.680   1061.820
bist_addr[2]       input     north Metal2    225.600   1061.820
bist_addr[1]       input     north Metal2    227.520   1061.820
bist_addr[0]       input     north Metal2    229.440   1061.820
bist_din[31]       input     north Metal2    231.360   1061.820
bist_din[30]       input     north Metal2    233.280   1061.820
bist_din[29]       input     north Metal2    235.200   1061.820
bist_din[28]       input     north Metal2    237.120   1061.820
bist_din[27]       input     north Metal2    239.040   1061.820
bist_din[26]       input     north Metal2    240.960   1061.820
bist_din[25]       input     north Metal2    242.880   1061.820
bist_din[24]       input     north Metal2    244.800   1061.820
bist_din[23]       input     north Metal2    246.720   1061.820
bist_din[22]       input     north Metal2    248.640   1061.820
bist_din[21]       input     north Metal2    250.560   1061.820
bist_din[20]       input     north Metal2    252.480   1061.820
bist_din[19]       input     north Metal2    254.400   1061.820
bist_din[18]       input     north Metal2    256.320   1061.820
bist_din[17]       input     north Metal2    258.240   1061.820
bist_din[16]       input     north Metal2    260.160   1061.820
bist_din[15]       input     north Metal2    262.080   1061.820
bist_din[14]       input     north Metal2    264.000   1061.820
bist_din[13]       input     north Metal2    265.920   1061.820
bist_din[12]       input     north Metal2    267.840   1061.820
bist_din[11]       input     north Metal2    269.760   1061.820
bist_din[10]       input     north Metal2    271.680   1061.820
bist_din[9]        input     north Metal2    273.600   1061.820
bist_din[8]        input     north Metal2    275.520   1061.820
bist_din[7]        input     north Metal2    277.440   1061.820
bist_din[6]        input     north Metal2    279.360   1061.820
bist_din[5]        input     north Metal2    281.280   1061.820
bist_din[4]        input     north Metal2    283.200   1061.820
bist_din[3]        input     north Metal2    285.120   1061.820
bist_din[2]        input     north Metal2    287.040   1061.820
bist_din[1]        input     north Metal2    288.960   1061.820
bist_din[0]        input     north Metal2    290.880   1061.820
bist_dout[31]      output    north Metal2    292.800   1061.820
bist_dout[30]      output    north Metal2    294.720   1061.820
bist_dout[29]      output    north Metal2    296.640   1061.820
bist_dout[28]      output    north Metal2    298.560   1061.820
bist_dout[27]      output    north Metal2    300.480   1061.820
bist_dout[26]      output    north Metal2    302.400   1061.820
bist_dout[25]      output    north Metal2    304.320   1061.820
bist_dout[24]      output    north Metal2    306.240   1061.820
bist_dout[23]      output    north Metal2    308.160   1061.820
bist_dout[22]      output    north Metal2    310.080   1061.820
bist_dout[21]      output    north Metal2    312.000   1061.820
bist_dout[20]      output    north Metal2    313.920   1061.820
bist_dout[19]      output    north Metal2    315.840   1061.820
bist_dout[18]      output    north Metal2    317.760   1061.820
bist_dout[17]      output    north Metal2    319.680   1061.820
bist_dout[16]      output    north Metal2    321.600   1061.820
bist_dout[15]      output    north Metal2    323.520   1061.820
bist_dout[14]      output    north Metal2    325.440   1061.820
bist_dout[13]      output    north Metal2    327.360   1061.820
bist_dout[12]      output    north Metal2    329.280   1061.820
bist_dout[11]      output    north Metal2    331.200   1061.820
bist_dout[10]      output    north Metal2    333.120   1061.820
bist_dout[9]       output    north Metal2    335.040   1061.820
bist_dout[8]       output    north Metal2    336.960   1061.820
bist_dout[7]       output    north Metal2    338.880   1061.820
bist_dout[6]       output    north Metal2    340.800   1061.820
bist_dout[5]       output    north Metal2    342.720   1061.820
bist_dout[4]       output    north Metal2    344.640   1061.820
bist_dout[3]       output    north Metal2    346.560   1061.820
bist_dout[2]       output    north Metal2    348.480   1061.820
bist_dout[1]       output    north Metal2    350.400   1061.820
bist_dout[0]       output    north Metal2    352.320   1061.820
rst_n              input     south Metal2    780.000      0.360
clk                input     south Metal2    789.600      0.360
