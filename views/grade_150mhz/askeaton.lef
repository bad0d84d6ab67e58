VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO askeaton
  FOREIGN askeaton 0 0 ;
  CLASS BLOCK ;
  SIZE 2095.68 BY 1406.16 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 ;
    PORT
      LAYER Metal2 ;
        RECT  245.18 0 245.38 1 ;
    END
  END cfg_clk
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  241.34 0 241.54 1 ;
    END
  END cfg_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 ;
    PORT
      LAYER Metal2 ;
        RECT  249.02 0 249.22 1 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  252.86 0 253.06 1 ;
    END
  END core_rst_n
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1087.28 2095.68 1087.48 ;
    END
  END dec_data[0]
  PIN dec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1129.28 2095.68 1129.48 ;
    END
  END dec_data[10]
  PIN dec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1133.48 2095.68 1133.68 ;
    END
  END dec_data[11]
  PIN dec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1137.68 2095.68 1137.88 ;
    END
  END dec_data[12]
  PIN dec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1141.88 2095.68 1142.08 ;
    END
  END dec_data[13]
  PIN dec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1146.08 2095.68 1146.28 ;
    END
  END dec_data[14]
  PIN dec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1150.28 2095.68 1150.48 ;
    END
  END dec_data[15]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1091.48 2095.68 1091.68 ;
    END
  END dec_data[1]
  PIN dec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1095.68 2095.68 1095.88 ;
    END
  END dec_data[2]
  PIN dec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1099.88 2095.68 1100.08 ;
    END
  END dec_data[3]
  PIN dec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1104.08 2095.68 1104.28 ;
    END
  END dec_data[4]
  PIN dec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1108.28 2095.68 1108.48 ;
    END
  END dec_data[5]
  PIN dec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1112.48 2095.68 1112.68 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1116.68 2095.68 1116.88 ;
    END
  END dec_data[7]
  PIN dec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1120.88 2095.68 1121.08 ;
    END
  END dec_data[8]
  PIN dec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1125.08 2095.68 1125.28 ;
    END
  END dec_data[9]
  PIN dec_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1083.08 2095.68 1083.28 ;
    END
  END dec_last
  PIN dec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.7254 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1074.68 2095.68 1074.88 ;
    END
  END dec_ready
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 ;
    PORT
      LAYER Metal3 ;
        RECT  2094.68 1078.88 2095.68 1079.08 ;
    END
  END dec_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  337.34 1405.16 337.54 1406.16 ;
    END
  END irq
  PIN s_axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  249.02 1405.16 249.22 1406.16 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  250.94 1405.16 251.14 1406.16 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  252.86 1405.16 253.06 1406.16 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  254.78 1405.16 254.98 1406.16 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  256.7 1405.16 256.9 1406.16 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  258.62 1405.16 258.82 1406.16 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  260.54 1405.16 260.74 1406.16 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  262.46 1405.16 262.66 1406.16 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  266.3 1405.16 266.5 1406.16 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  264.38 1405.16 264.58 1406.16 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  149.18 1405.16 149.38 1406.16 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  151.1 1405.16 151.3 1406.16 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  153.02 1405.16 153.22 1406.16 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  154.94 1405.16 155.14 1406.16 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  156.86 1405.16 157.06 1406.16 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  158.78 1405.16 158.98 1406.16 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  160.7 1405.16 160.9 1406.16 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  162.62 1405.16 162.82 1406.16 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  166.46 1405.16 166.66 1406.16 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  164.54 1405.16 164.74 1406.16 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  247.1 1405.16 247.3 1406.16 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal2 ;
        RECT  241.34 1405.16 241.54 1406.16 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  243.26 1405.16 243.46 1406.16 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  245.18 1405.16 245.38 1406.16 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  268.22 1405.16 268.42 1406.16 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  287.42 1405.16 287.62 1406.16 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  289.34 1405.16 289.54 1406.16 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  291.26 1405.16 291.46 1406.16 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  293.18 1405.16 293.38 1406.16 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  295.1 1405.16 295.3 1406.16 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  297.02 1405.16 297.22 1406.16 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  298.94 1405.16 299.14 1406.16 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  300.86 1405.16 301.06 1406.16 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  302.78 1405.16 302.98 1406.16 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  304.7 1405.16 304.9 1406.16 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  270.14 1405.16 270.34 1406.16 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  306.62 1405.16 306.82 1406.16 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  308.54 1405.16 308.74 1406.16 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  310.46 1405.16 310.66 1406.16 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  312.38 1405.16 312.58 1406.16 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  314.3 1405.16 314.5 1406.16 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  316.22 1405.16 316.42 1406.16 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  318.14 1405.16 318.34 1406.16 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  320.06 1405.16 320.26 1406.16 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  321.98 1405.16 322.18 1406.16 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  323.9 1405.16 324.1 1406.16 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  272.06 1405.16 272.26 1406.16 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  325.82 1405.16 326.02 1406.16 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  327.74 1405.16 327.94 1406.16 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  273.98 1405.16 274.18 1406.16 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  275.9 1405.16 276.1 1406.16 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  277.82 1405.16 278.02 1406.16 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  279.74 1405.16 279.94 1406.16 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  281.66 1405.16 281.86 1406.16 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  283.58 1405.16 283.78 1406.16 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  285.5 1405.16 285.7 1406.16 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  335.42 1405.16 335.62 1406.16 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.2992 ;
    PORT
      LAYER Metal2 ;
        RECT  329.66 1405.16 329.86 1406.16 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  331.58 1405.16 331.78 1406.16 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  333.5 1405.16 333.7 1406.16 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  168.38 1405.16 168.58 1406.16 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  187.58 1405.16 187.78 1406.16 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  189.5 1405.16 189.7 1406.16 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  191.42 1405.16 191.62 1406.16 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  193.34 1405.16 193.54 1406.16 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  195.26 1405.16 195.46 1406.16 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  197.18 1405.16 197.38 1406.16 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  199.1 1405.16 199.3 1406.16 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  201.02 1405.16 201.22 1406.16 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  202.94 1405.16 203.14 1406.16 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  204.86 1405.16 205.06 1406.16 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  170.3 1405.16 170.5 1406.16 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  206.78 1405.16 206.98 1406.16 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  208.7 1405.16 208.9 1406.16 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  210.62 1405.16 210.82 1406.16 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  212.54 1405.16 212.74 1406.16 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  214.46 1405.16 214.66 1406.16 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  216.38 1405.16 216.58 1406.16 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  218.3 1405.16 218.5 1406.16 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  220.22 1405.16 220.42 1406.16 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  222.14 1405.16 222.34 1406.16 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  224.06 1405.16 224.26 1406.16 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  172.22 1405.16 172.42 1406.16 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  225.98 1405.16 226.18 1406.16 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  227.9 1405.16 228.1 1406.16 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  174.14 1405.16 174.34 1406.16 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  176.06 1405.16 176.26 1406.16 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  177.98 1405.16 178.18 1406.16 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  179.9 1405.16 180.1 1406.16 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  181.82 1405.16 182.02 1406.16 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  183.74 1405.16 183.94 1406.16 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  185.66 1405.16 185.86 1406.16 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  239.42 1405.16 239.62 1406.16 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  229.82 1405.16 230.02 1406.16 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  231.74 1405.16 231.94 1406.16 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  233.66 1405.16 233.86 1406.16 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  235.58 1405.16 235.78 1406.16 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  237.5 1405.16 237.7 1406.16 ;
    END
  END s_axi_wvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  233.66 0 233.86 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  202.94 0 203.14 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  206.78 0 206.98 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  210.62 0 210.82 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  214.46 0 214.66 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  218.3 0 218.5 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  222.14 0 222.34 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  225.98 0 226.18 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  229.82 0 230.02 1 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 ;
    PORT
      LAYER Metal2 ;
        RECT  237.5 0 237.7 1 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  256.7 0 256.9 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  260.54 0 260.74 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  264.38 0 264.58 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  268.22 0 268.42 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  272.06 0 272.26 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  275.9 0 276.1 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  279.74 0 279.94 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  283.58 0 283.78 1 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 394.7 1 394.9 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 436.7 1 436.9 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 440.9 1 441.1 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 445.1 1 445.3 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 449.3 1 449.5 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.5 1 453.7 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 457.7 1 457.9 ;
    END
  END smp_data[15]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 398.9 1 399.1 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 403.1 1 403.3 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 407.3 1 407.5 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.5 1 411.7 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 415.7 1 415.9 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 419.9 1 420.1 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 424.1 1 424.3 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 428.3 1 428.5 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 432.5 1 432.7 ;
    END
  END smp_data[9]
  PIN smp_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 390.5 1 390.7 ;
    END
  END smp_last
  PIN smp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  0 382.1 1 382.3 ;
    END
  END smp_ready
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 386.3 1 386.5 ;
    END
  END smp_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2037.08 11.12 2040.28 1395.04 ;
        RECT  1986.68 11.12 1989.88 1395.04 ;
        RECT  1936.28 11.12 1939.48 1395.04 ;
        RECT  1885.88 11.12 1889.08 1395.04 ;
        RECT  1835.48 11.12 1838.68 1395.04 ;
        RECT  1785.08 11.12 1788.28 1395.04 ;
        RECT  1734.68 11.12 1737.88 1395.04 ;
        RECT  1684.28 11.12 1687.48 1395.04 ;
        RECT  1633.88 11.12 1637.08 1395.04 ;
        RECT  1583.48 11.12 1586.68 1395.04 ;
        RECT  1533.08 11.12 1536.28 1395.04 ;
        RECT  1482.68 11.12 1485.88 1395.04 ;
        RECT  1432.28 11.12 1435.48 1395.04 ;
        RECT  1381.88 11.12 1385.08 1395.04 ;
        RECT  1331.48 11.12 1334.68 1395.04 ;
        RECT  1281.08 11.12 1284.28 1395.04 ;
        RECT  1230.68 11.12 1233.88 1395.04 ;
        RECT  1180.28 11.12 1183.48 1395.04 ;
        RECT  1129.88 11.12 1133.08 1395.04 ;
        RECT  1079.48 11.12 1082.68 1395.04 ;
        RECT  1029.08 11.12 1032.28 1395.04 ;
        RECT  978.68 11.12 981.88 1395.04 ;
        RECT  928.28 11.12 931.48 1395.04 ;
        RECT  877.88 11.12 881.08 1395.04 ;
        RECT  827.48 11.12 830.68 1395.04 ;
        RECT  777.08 11.12 780.28 1395.04 ;
        RECT  726.68 11.12 729.88 1395.04 ;
        RECT  676.28 11.12 679.48 1395.04 ;
        RECT  625.88 11.12 629.08 1395.04 ;
        RECT  575.48 11.12 578.68 1395.04 ;
        RECT  525.08 11.12 528.28 1395.04 ;
        RECT  474.68 11.12 477.88 1395.45 ;
        RECT  424.28 10.71 427.48 1395.45 ;
        RECT  373.88 10.71 377.08 1395.45 ;
        RECT  323.48 10.71 326.68 1395.45 ;
        RECT  273.08 10.71 276.28 1395.45 ;
        RECT  222.68 10.71 225.88 1395.45 ;
        RECT  172.28 10.71 175.48 1395.45 ;
        RECT  121.88 10.71 125.08 1395.45 ;
        RECT  71.48 10.71 74.68 1395.45 ;
        RECT  21.08 10.71 24.28 1395.45 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2062.28 11.12 2065.48 1395.04 ;
        RECT  2011.88 11.12 2015.08 1395.04 ;
        RECT  1961.48 11.12 1964.68 1395.04 ;
        RECT  1911.08 11.12 1914.28 1395.04 ;
        RECT  1860.68 11.12 1863.88 1395.04 ;
        RECT  1810.28 11.12 1813.48 1395.04 ;
        RECT  1759.88 11.12 1763.08 1395.04 ;
        RECT  1709.48 11.12 1712.68 1395.04 ;
        RECT  1659.08 11.12 1662.28 1395.04 ;
        RECT  1608.68 11.12 1611.88 1395.04 ;
        RECT  1558.28 11.12 1561.48 1395.04 ;
        RECT  1507.88 11.12 1511.08 1395.04 ;
        RECT  1457.48 11.12 1460.68 1395.04 ;
        RECT  1407.08 11.12 1410.28 1395.04 ;
        RECT  1356.68 11.12 1359.88 1395.04 ;
        RECT  1306.28 11.12 1309.48 1395.04 ;
        RECT  1255.88 11.12 1259.08 1395.04 ;
        RECT  1205.48 11.12 1208.68 1395.04 ;
        RECT  1155.08 11.12 1158.28 1395.04 ;
        RECT  1104.68 11.12 1107.88 1395.04 ;
        RECT  1054.28 11.12 1057.48 1395.04 ;
        RECT  1003.88 11.12 1007.08 1395.04 ;
        RECT  953.48 11.12 956.68 1395.04 ;
        RECT  903.08 11.12 906.28 1395.04 ;
        RECT  852.68 11.12 855.88 1395.04 ;
        RECT  802.28 11.12 805.48 1395.04 ;
        RECT  751.88 11.12 755.08 1395.04 ;
        RECT  701.48 11.12 704.68 1395.04 ;
        RECT  651.08 11.12 654.28 1395.04 ;
        RECT  600.68 11.12 603.88 1395.04 ;
        RECT  550.28 11.12 553.48 1395.04 ;
        RECT  499.88 11.12 503.08 1395.04 ;
        RECT  449.48 11.12 452.68 1395.04 ;
        RECT  399.08 11.12 402.28 1395.04 ;
        RECT  348.68 11.12 351.88 1395.04 ;
        RECT  298.28 11.12 301.48 1395.04 ;
        RECT  247.88 11.12 251.08 1395.04 ;
        RECT  197.48 11.12 200.68 1395.04 ;
        RECT  147.08 11.12 150.28 1395.04 ;
        RECT  96.68 11.12 99.88 1395.04 ;
        RECT  46.28 11.12 49.48 1395.04 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2095.68 1406.16 ;
    LAYER Metal2 ;
     RECT  0 0 2095.68 1406.16 ;
    LAYER Metal3 ;
     RECT  0 0 2095.68 1406.16 ;
    LAYER Metal4 ;
     RECT  0 0 2095.68 1406.16 ;
    LAYER Metal5 ;
     RECT  0 0 2095.68 1406.16 ;
    LAYER TopMetal1 ;
     RECT  0 0 2095.68 1406.16 ;
  END
END askeaton
END LIBRARY

