.. Written by scripts/pin_table.tcl from build/flow/final.odb of run full-17, not to be edited by hand.

Every signal pin is a 0.72 by 0.20 um shape at the die's edge, and its position is the centre of that
shape, in um from the die's lower left corner.

.. table:: West edge, pixel stream (35 pins)

   =====================  ====  ================  =====  ======
   Pin                    x     y                 Pitch  Layer
   =====================  ====  ================  =====  ======
   pix_tdata[0]           0.36  655.20                   Metal3
   pix_tdata[1]           0.36  656.88                   Metal3
   pix_tdata[2]           0.36  679.56                   Metal3
   pix_tdata[3]           0.36  677.88                   Metal3
   pix_tdata[4]           0.36  656.04                   Metal3
   pix_tdata[5]           0.36  661.08                   Metal3
   pix_tdata[6] to [8]    0.36  680.40 to 682.08  0.84   Metal3
   pix_tdata[9]           0.36  652.68                   Metal3
   pix_tdata[10]          0.36  668.64                   Metal3
   pix_tdata[11]          0.36  669.48                   Metal3
   pix_tdata[12]          0.36  666.12                   Metal3
   pix_tdata[13]          0.36  658.56                   Metal3
   pix_tdata[14]          0.36  671.16                   Metal3
   pix_tdata[15]          0.36  672.00                   Metal3
   pix_tdata[16]          0.36  665.28                   Metal3
   pix_tdata[17]          0.36  672.84                   Metal3
   pix_tdata[18]          0.36  657.72                   Metal3
   pix_tdata[19] to [21]  0.36  674.52 to 676.20  0.84   Metal3
   pix_tdata[22]          0.36  654.36                   Metal3
   pix_tdata[23]          0.36  663.60                   Metal3
   pix_tdata[24]          0.36  677.04                   Metal3
   pix_tdata[25]          0.36  667.80                   Metal3
   pix_tdata[26]          0.36  673.68                   Metal3
   pix_tdata[27]          0.36  662.76                   Metal3
   pix_tdata[28]          0.36  678.72                   Metal3
   pix_tdata[29]          0.36  660.24                   Metal3
   pix_tdata[30]          0.36  661.92                   Metal3
   pix_tdata[31]          0.36  666.96                   Metal3
   pix_tlast              0.36  653.52                   Metal3
   pix_tuser              0.36  670.32                   Metal3
   pix_tvalid             0.36  664.44                   Metal3
   =====================  ====  ================  =====  ======

.. table:: West edge, clocks and resets (2 pins)

   =========  ====  ======  =====  ======
   Pin        x     y       Pitch  Layer
   =========  ====  ======  =====  ======
   pix_clk    0.36  651.84         Metal3
   pix_rst_n  0.36  659.40         Metal3
   =========  ====  ======  =====  ======

.. table:: East edge, clocks and resets (4 pins)

   ==========  =======  ======  =====  ======
   Pin         x        y       Pitch  Layer
   ==========  =======  ======  =====  ======
   axi_clk     3909.72  751.80         Metal3
   axi_rst_n   3909.72  705.60         Metal3
   core_clk    3909.72  267.96         Metal3
   core_rst_n  3909.72  651.00         Metal3
   ==========  =======  ======  =====  ======

.. table:: East edge, result stream (67 pins)

   =============  =======  ======  =====  ======
   Pin            x        y       Pitch  Layer
   =============  =======  ======  =====  ======
   res_tdata[0]   3909.72  605.64         Metal3
   res_tdata[1]   3909.72  614.04         Metal3
   res_tdata[2]   3909.72  600.60         Metal3
   res_tdata[3]   3909.72  698.04         Metal3
   res_tdata[4]   3909.72  664.44         Metal3
   res_tdata[5]   3909.72  735.84         Metal3
   res_tdata[6]   3909.72  621.60         Metal3
   res_tdata[7]   3909.72  703.92         Metal3
   res_tdata[8]   3909.72  712.32         Metal3
   res_tdata[9]   3909.72  628.32         Metal3
   res_tdata[10]  3909.72  691.32         Metal3
   res_tdata[11]  3909.72  657.72         Metal3
   res_tdata[12]  3909.72  742.56         Metal3
   res_tdata[13]  3909.72  612.36         Metal3
   res_tdata[14]  3909.72  692.16         Metal3
   res_tdata[15]  3909.72  663.60         Metal3
   res_tdata[16]  3909.72  636.72         Metal3
   res_tdata[17]  3909.72  748.44         Metal3
   res_tdata[18]  3909.72  693.00         Metal3
   res_tdata[19]  3909.72  609.84         Metal3
   res_tdata[20]  3909.72  601.44         Metal3
   res_tdata[21]  3909.72  693.84         Metal3
   res_tdata[22]  3909.72  743.40         Metal3
   res_tdata[23]  3909.72  611.52         Metal3
   res_tdata[24]  3909.72  624.96         Metal3
   res_tdata[25]  3909.72  694.68         Metal3
   res_tdata[26]  3909.72  608.16         Metal3
   res_tdata[27]  3909.72  734.16         Metal3
   res_tdata[28]  3909.72  669.48         Metal3
   res_tdata[29]  3909.72  695.52         Metal3
   res_tdata[30]  3909.72  599.76         Metal3
   res_tdata[31]  3909.72  723.24         Metal3
   res_tdata[32]  3909.72  696.36         Metal3
   res_tdata[33]  3909.72  618.24         Metal3
   res_tdata[34]  3909.72  655.20         Metal3
   res_tdata[35]  3909.72  686.28         Metal3
   res_tdata[36]  3909.72  697.20         Metal3
   res_tdata[37]  3909.72  604.80         Metal3
   res_tdata[38]  3909.72  607.32         Metal3
   res_tdata[39]  3909.72  677.04         Metal3
   res_tdata[40]  3909.72  724.08         Metal3
   res_tdata[41]  3909.72  603.12         Metal3
   res_tdata[42]  3909.72  735.00         Metal3
   res_tdata[43]  3909.72  744.24         Metal3
   res_tdata[44]  3909.72  666.12         Metal3
   res_tdata[45]  3909.72  620.76         Metal3
   res_tdata[46]  3909.72  598.92         Metal3
   res_tdata[47]  3909.72  699.72         Metal3
   res_tdata[48]  3909.72  631.68         Metal3
   res_tdata[49]  3909.72  673.68         Metal3
   res_tdata[50]  3909.72  700.56         Metal3
   res_tdata[51]  3909.72  724.92         Metal3
   res_tdata[52]  3909.72  603.96         Metal3
   res_tdata[53]  3909.72  609.00         Metal3
   res_tdata[54]  3909.72  701.40         Metal3
   res_tdata[55]  3909.72  630.00         Metal3
   res_tdata[56]  3909.72  614.88         Metal3
   res_tdata[57]  3909.72  602.28         Metal3
   res_tdata[58]  3909.72  702.24         Metal3
   res_tdata[59]  3909.72  641.76         Metal3
   res_tdata[60]  3909.72  725.76         Metal3
   res_tdata[61]  3909.72  703.08         Metal3
   res_tdata[62]  3909.72  745.08         Metal3
   res_tdata[63]  3909.72  630.84         Metal3
   res_tlast      3909.72  667.80         Metal3
   res_tready     3909.72  704.76         Metal3
   res_tvalid     3909.72  749.28         Metal3
   =============  =======  ======  =====  ======

.. table:: East edge, AXI4-Lite (114 pins)

   ======================  =======  ================  =====  ======
   Pin                     x        y                 Pitch  Layer
   ======================  =======  ================  =====  ======
   axil_araddr[0]          3909.72  262.92                   Metal3
   axil_araddr[1]          3909.72  263.76                   Metal3
   axil_araddr[2]          3909.72  662.76                   Metal3
   axil_araddr[3]          3909.72  661.92                   Metal3
   axil_araddr[4]          3909.72  727.44                   Metal3
   axil_araddr[5]          3909.72  707.28                   Metal3
   axil_araddr[6]          3909.72  660.24                   Metal3
   axil_araddr[7]          3909.72  737.52                   Metal3
   axil_araddr[8]          3909.72  658.56                   Metal3
   axil_araddr[9]          3909.72  670.32                   Metal3
   axil_araddr[10]         3909.72  736.68                   Metal3
   axil_araddr[11]         3909.72  671.16                   Metal3
   axil_araddr[12]         3909.72  665.28                   Metal3
   axil_araddr[13]         3909.72  676.20                   Metal3
   axil_araddr[14]         3909.72  706.44                   Metal3
   axil_araddr[15]         3909.72  668.64                   Metal3
   axil_arready            3909.72  708.12                   Metal3
   axil_arvalid            3909.72  745.92                   Metal3
   axil_awaddr[0]          3909.72  264.60                   Metal3
   axil_awaddr[1]          3909.72  265.44                   Metal3
   axil_awaddr[2]          3909.72  652.68                   Metal3
   axil_awaddr[3]          3909.72  651.84                   Metal3
   axil_awaddr[4]          3909.72  709.80                   Metal3
   axil_awaddr[5]          3909.72  672.84                   Metal3
   axil_awaddr[6]          3909.72  738.36                   Metal3
   axil_awaddr[7]          3909.72  649.32                   Metal3
   axil_awaddr[8]          3909.72  648.48                   Metal3
   axil_awaddr[9]          3909.72  710.64                   Metal3
   axil_awaddr[10]         3909.72  656.04                   Metal3
   axil_awaddr[11]         3909.72  682.08                   Metal3
   axil_awaddr[12]         3909.72  716.52                   Metal3
   axil_awaddr[13]         3909.72  708.96                   Metal3
   axil_awaddr[14]         3909.72  728.28                   Metal3
   axil_awaddr[15]         3909.72  672.00                   Metal3
   axil_awready            3909.72  647.64                   Metal3
   axil_awvalid            3909.72  646.80                   Metal3
   axil_bready             3909.72  729.12                   Metal3
   axil_bresp[0]           3909.72  266.28                   Metal3
   axil_bresp[1]           3909.72  674.52                   Metal3
   axil_bvalid             3909.72  711.48                   Metal3
   axil_rdata[0]           3909.72  644.28                   Metal3
   axil_rdata[1]           3909.72  637.56                   Metal3
   axil_rdata[2]           3909.72  679.56                   Metal3
   axil_rdata[3]           3909.72  730.80                   Metal3
   axil_rdata[4]           3909.72  680.40                   Metal3
   axil_rdata[5]           3909.72  627.48                   Metal3
   axil_rdata[6]           3909.72  626.64                   Metal3
   axil_rdata[7]           3909.72  750.96                   Metal3
   axil_rdata[8]           3909.72  685.44                   Metal3
   axil_rdata[9]           3909.72  659.40                   Metal3
   axil_rdata[10]          3909.72  643.44                   Metal3
   axil_rdata[11]          3909.72  675.36                   Metal3
   axil_rdata[12]          3909.72  642.60                   Metal3
   axil_rdata[13]          3909.72  746.76                   Metal3
   axil_rdata[14]          3909.72  640.92                   Metal3
   axil_rdata[15]          3909.72  739.20                   Metal3
   axil_rdata[16]          3909.72  656.88                   Metal3
   axil_rdata[17]          3909.72  639.24                   Metal3
   axil_rdata[18]          3909.72  713.16                   Metal3
   axil_rdata[19]          3909.72  729.96                   Metal3
   axil_rdata[20]          3909.72  718.20                   Metal3
   axil_rdata[21]          3909.72  635.88                   Metal3
   axil_rdata[22]          3909.72  714.00                   Metal3
   axil_rdata[23] to [25]  3909.72  635.04 to 633.36  0.84   Metal3
   axil_rdata[26]          3909.72  678.72                   Metal3
   axil_rdata[27]          3909.72  714.84                   Metal3
   axil_rdata[28]          3909.72  650.16                   Metal3
   axil_rdata[29]          3909.72  681.24                   Metal3
   axil_rdata[30]          3909.72  740.04                   Metal3
   axil_rdata[31]          3909.72  715.68                   Metal3
   axil_rready             3909.72  624.12                   Metal3
   axil_rresp[0]           3909.72  267.12                   Metal3
   axil_rresp[1]           3909.72  623.28                   Metal3
   axil_rvalid             3909.72  717.36                   Metal3
   axil_wdata[0]           3909.72  622.44                   Metal3
   axil_wdata[1]           3909.72  684.60                   Metal3
   axil_wdata[2]           3909.72  741.72                   Metal3
   axil_wdata[3]           3909.72  632.52                   Metal3
   axil_wdata[4]           3909.72  610.68                   Metal3
   axil_wdata[5]           3909.72  687.96                   Metal3
   axil_wdata[6]           3909.72  638.40                   Metal3
   axil_wdata[7]           3909.72  722.40                   Metal3
   axil_wdata[8]           3909.72  666.96                   Metal3
   axil_wdata[9]           3909.72  688.80                   Metal3
   axil_wdata[10]          3909.72  677.88                   Metal3
   axil_wdata[11]          3909.72  645.96                   Metal3
   axil_wdata[12]          3909.72  731.64                   Metal3
   axil_wdata[13]          3909.72  619.92                   Metal3
   axil_wdata[14]          3909.72  619.08                   Metal3
   axil_wdata[15]          3909.72  740.88                   Metal3
   axil_wdata[16]          3909.72  683.76                   Metal3
   axil_wdata[17]          3909.72  653.52                   Metal3
   axil_wdata[18]          3909.72  617.40                   Metal3
   axil_wdata[19]          3909.72  750.12                   Metal3
   axil_wdata[20]          3909.72  615.72                   Metal3
   axil_wdata[21]          3909.72  661.08                   Metal3
   axil_wdata[22]          3909.72  719.04                   Metal3
   axil_wdata[23]          3909.72  698.88                   Metal3
   axil_wdata[24]          3909.72  640.08                   Metal3
   axil_wdata[25]          3909.72  613.20                   Metal3
   axil_wdata[26]          3909.72  721.56                   Metal3
   axil_wdata[27]          3909.72  732.48                   Metal3
   axil_wdata[28]          3909.72  625.80                   Metal3
   axil_wdata[29]          3909.72  747.60                   Metal3
   axil_wdata[30]          3909.72  687.12                   Metal3
   axil_wdata[31]          3909.72  719.88                   Metal3
   axil_wready             3909.72  682.92                   Metal3
   axil_wstrb[0]           3909.72  629.16                   Metal3
   axil_wstrb[1]           3909.72  645.12                   Metal3
   axil_wstrb[2]           3909.72  689.64                   Metal3
   axil_wstrb[3]           3909.72  720.72                   Metal3
   axil_wvalid             3909.72  733.32                   Metal3
   ======================  =======  ================  =====  ======

.. table:: East edge, test (21 pins)

   ==================  =======  ================  =====  ======
   Pin                 x        y                 Pitch  Layer
   ==================  =======  ================  =====  ======
   mbist_done          3909.72  690.48                   Metal3
   mbist_en            3909.72  606.48                   Metal3
   mbist_fail          3909.72  654.36                   Metal3
   scan_en             3909.72  616.56                   Metal3
   scan_in[0] to [7]   3909.72  268.80 to 274.68  0.84   Metal3
   scan_out[0] to [7]  3909.72  275.52 to 281.40  0.84   Metal3
   test_mode           3909.72  726.60                   Metal3
   ==================  =======  ================  =====  ======

.. table:: Supply straps, north to south

   ===  ======  =====  ================  =====  ================  =========
   Net  Straps  Width  x                 Pitch  y                 Layer
   ===  ======  =====  ================  =====  ================  =========
   VSS  51      2.20   57.96 to 3837.96  75.60  22.05 to 1311.88  TopMetal1
   VDD  51      2.20   95.76 to 3875.76  75.60  22.46 to 1312.29  TopMetal1
   ===  ======  =====  ================  =====  ================  =========
