# Abstract of hist_tile as block_views.tcl wrote it for R14, with a stale
# gate area of 1000 um2 left on cfg_copy. pin_antenna.py must reject it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hist_tile
  FOREIGN hist_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 1425.6 BY 669.06 ;
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 262.4 0.72 262.6 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 270.8 0.72 271 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.56 0.72 282.76 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 275.84 0.72 276.04 ;
    END
  END cfg_addr[3]
  PIN cfg_copy
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1000 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 299.36 0.72 299.56 ;
    END
  END cfg_copy
  PIN cfg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 231.32 0.72 231.52 ;
    END
  END cfg_data[0]
  PIN cfg_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 214.52 0.72 214.72 ;
    END
  END cfg_data[10]
  PIN cfg_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 227.96 0.72 228.16 ;
    END
  END cfg_data[11]
  PIN cfg_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 317.84 0.72 318.04 ;
    END
  END cfg_data[12]
  PIN cfg_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 302.72 0.72 302.92 ;
    END
  END cfg_data[13]
  PIN cfg_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 325.4 0.72 325.6 ;
    END
  END cfg_data[14]
  PIN cfg_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 314.48 0.72 314.68 ;
    END
  END cfg_data[15]
  PIN cfg_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.88 0.72 344.08 ;
    END
  END cfg_data[16]
  PIN cfg_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 272.48 0.72 272.68 ;
    END
  END cfg_data[17]
  PIN cfg_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 296.84 0.72 297.04 ;
    END
  END cfg_data[18]
  PIN cfg_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 249.8 0.72 250 ;
    END
  END cfg_data[19]
  PIN cfg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 167.48 0.72 167.68 ;
    END
  END cfg_data[1]
  PIN cfg_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 175.88 0.72 176.08 ;
    END
  END cfg_data[20]
  PIN cfg_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 182.6 0.72 182.8 ;
    END
  END cfg_data[21]
  PIN cfg_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 253.16 0.72 253.36 ;
    END
  END cfg_data[22]
  PIN cfg_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 170 0.72 170.2 ;
    END
  END cfg_data[23]
  PIN cfg_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 297.68 0.72 297.88 ;
    END
  END cfg_data[24]
  PIN cfg_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 168.32 0.72 168.52 ;
    END
  END cfg_data[25]
  PIN cfg_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 255.68 0.72 255.88 ;
    END
  END cfg_data[26]
  PIN cfg_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 245.6 0.72 245.8 ;
    END
  END cfg_data[27]
  PIN cfg_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 242.24 0.72 242.44 ;
    END
  END cfg_data[28]
  PIN cfg_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 181.76 0.72 181.96 ;
    END
  END cfg_data[29]
  PIN cfg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 349.76 0.72 349.96 ;
    END
  END cfg_data[2]
  PIN cfg_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 519.44 0.72 519.64 ;
    END
  END cfg_data[30]
  PIN cfg_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 159.92 0.72 160.12 ;
    END
  END cfg_data[31]
  PIN cfg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 234.68 0.72 234.88 ;
    END
  END cfg_data[3]
  PIN cfg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 233.84 0.72 234.04 ;
    END
  END cfg_data[4]
  PIN cfg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 183.44 0.72 183.64 ;
    END
  END cfg_data[5]
  PIN cfg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 226.28 0.72 226.48 ;
    END
  END cfg_data[6]
  PIN cfg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 235.52 0.72 235.72 ;
    END
  END cfg_data[7]
  PIN cfg_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 321.2 0.72 321.4 ;
    END
  END cfg_data[8]
  PIN cfg_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 313.64 0.72 313.84 ;
    END
  END cfg_data[9]
  PIN cfg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 268.28 0.72 268.48 ;
    END
  END cfg_valid
  PIN pix_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 338.84 0.72 339.04 ;
    END
  END pix_clk
  PIN pix_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 497.6 0.72 497.8 ;
    END
  END pix_rst_n
  PIN read_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 240.56 0.72 240.76 ;
    END
  END read_addr[0]
  PIN read_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 225.44 0.72 225.64 ;
    END
  END read_addr[1]
  PIN read_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 223.76 0.72 223.96 ;
    END
  END read_addr[2]
  PIN read_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 169.16 0.72 169.36 ;
    END
  END read_addr[3]
  PIN read_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 178.4 0.72 178.6 ;
    END
  END read_addr[4]
  PIN read_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 230.48 0.72 230.68 ;
    END
  END read_addr[5]
  PIN read_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 291.8 0.72 292 ;
    END
  END read_addr[6]
  PIN read_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.04 0.72 217.24 ;
    END
  END read_addr[7]
  PIN read_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 251.48 0.72 251.68 ;
    END
  END read_data[0]
  PIN read_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 248.96 0.72 249.16 ;
    END
  END read_data[10]
  PIN read_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 238.04 0.72 238.24 ;
    END
  END read_data[11]
  PIN read_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 257.36 0.72 257.56 ;
    END
  END read_data[12]
  PIN read_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 261.56 0.72 261.76 ;
    END
  END read_data[13]
  PIN read_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 280.04 0.72 280.24 ;
    END
  END read_data[14]
  PIN read_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 279.2 0.72 279.4 ;
    END
  END read_data[15]
  PIN read_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 273.32 0.72 273.52 ;
    END
  END read_data[16]
  PIN read_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 266.6 0.72 266.8 ;
    END
  END read_data[17]
  PIN read_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 256.52 0.72 256.72 ;
    END
  END read_data[18]
  PIN read_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 265.76 0.72 265.96 ;
    END
  END read_data[19]
  PIN read_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 248.12 0.72 248.32 ;
    END
  END read_data[1]
  PIN read_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 271.64 0.72 271.84 ;
    END
  END read_data[20]
  PIN read_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 276.68 0.72 276.88 ;
    END
  END read_data[21]
  PIN read_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 337.16 0.72 337.36 ;
    END
  END read_data[22]
  PIN read_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 348.92 0.72 349.12 ;
    END
  END read_data[23]
  PIN read_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 331.28 0.72 331.48 ;
    END
  END read_data[24]
  PIN read_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 306.92 0.72 307.12 ;
    END
  END read_data[25]
  PIN read_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 315.32 0.72 315.52 ;
    END
  END read_data[26]
  PIN read_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 310.28 0.72 310.48 ;
    END
  END read_data[27]
  PIN read_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 323.72 0.72 323.92 ;
    END
  END read_data[28]
  PIN read_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 333.8 0.72 334 ;
    END
  END read_data[29]
  PIN read_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 259.88 0.72 260.08 ;
    END
  END read_data[2]
  PIN read_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 345.56 0.72 345.76 ;
    END
  END read_data[30]
  PIN read_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 410.24 0.72 410.44 ;
    END
  END read_data[31]
  PIN read_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 267.44 0.72 267.64 ;
    END
  END read_data[3]
  PIN read_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 244.76 0.72 244.96 ;
    END
  END read_data[4]
  PIN read_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 238.88 0.72 239.08 ;
    END
  END read_data[5]
  PIN read_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 221.24 0.72 221.44 ;
    END
  END read_data[6]
  PIN read_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 215.36 0.72 215.56 ;
    END
  END read_data[7]
  PIN read_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 222.08 0.72 222.28 ;
    END
  END read_data[8]
  PIN read_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 232.16 0.72 232.36 ;
    END
  END read_data[9]
  PIN read_data_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 309.44 0.72 309.64 ;
    END
  END read_data_valid
  PIN read_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 308.6 0.72 308.8 ;
    END
  END read_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 511.04 0.72 511.24 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 180.08 0.72 180.28 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 432.08 0.72 432.28 ;
    END
  END scan_in[1]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 518.6 0.72 518.8 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 173.36 0.72 173.56 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 508.52 0.72 508.72 ;
    END
  END scan_out[1]
  PIN status_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 243.08 0.72 243.28 ;
    END
  END status_busy
  PIN status_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 179.24 0.72 179.44 ;
    END
  END status_ready
  PIN status_swap
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 254.84 0.72 255.04 ;
    END
  END status_swap
  PIN stream_close
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 243.92 0.72 244.12 ;
    END
  END stream_close
  PIN stream_data0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 375.8 0.72 376 ;
    END
  END stream_data0[0]
  PIN stream_data0[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 486.68 0.72 486.88 ;
    END
  END stream_data0[10]
  PIN stream_data0[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 412.76 0.72 412.96 ;
    END
  END stream_data0[11]
  PIN stream_data0[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 422 0.72 422.2 ;
    END
  END stream_data0[12]
  PIN stream_data0[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 385.04 0.72 385.24 ;
    END
  END stream_data0[13]
  PIN stream_data0[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 374.96 0.72 375.16 ;
    END
  END stream_data0[14]
  PIN stream_data0[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 364.88 0.72 365.08 ;
    END
  END stream_data0[15]
  PIN stream_data0[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 361.52 0.72 361.72 ;
    END
  END stream_data0[16]
  PIN stream_data0[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 359 0.72 359.2 ;
    END
  END stream_data0[17]
  PIN stream_data0[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 462.32 0.72 462.52 ;
    END
  END stream_data0[18]
  PIN stream_data0[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 365.72 0.72 365.92 ;
    END
  END stream_data0[19]
  PIN stream_data0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.04 0.72 406.24 ;
    END
  END stream_data0[1]
  PIN stream_data0[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 416.12 0.72 416.32 ;
    END
  END stream_data0[20]
  PIN stream_data0[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 458.96 0.72 459.16 ;
    END
  END stream_data0[21]
  PIN stream_data0[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 463.16 0.72 463.36 ;
    END
  END stream_data0[22]
  PIN stream_data0[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 461.48 0.72 461.68 ;
    END
  END stream_data0[23]
  PIN stream_data0[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 452.24 0.72 452.44 ;
    END
  END stream_data0[24]
  PIN stream_data0[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 383.36 0.72 383.56 ;
    END
  END stream_data0[25]
  PIN stream_data0[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 380 0.72 380.2 ;
    END
  END stream_data0[26]
  PIN stream_data0[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.08 0.72 411.28 ;
    END
  END stream_data0[27]
  PIN stream_data0[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 391.76 0.72 391.96 ;
    END
  END stream_data0[28]
  PIN stream_data0[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 459.8 0.72 460 ;
    END
  END stream_data0[29]
  PIN stream_data0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 360.68 0.72 360.88 ;
    END
  END stream_data0[2]
  PIN stream_data0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 477.44 0.72 477.64 ;
    END
  END stream_data0[3]
  PIN stream_data0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 470.72 0.72 470.92 ;
    END
  END stream_data0[4]
  PIN stream_data0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 432.92 0.72 433.12 ;
    END
  END stream_data0[5]
  PIN stream_data0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 460.64 0.72 460.84 ;
    END
  END stream_data0[6]
  PIN stream_data0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 441.32 0.72 441.52 ;
    END
  END stream_data0[7]
  PIN stream_data0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 451.4 0.72 451.6 ;
    END
  END stream_data0[8]
  PIN stream_data0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 467.36 0.72 467.56 ;
    END
  END stream_data0[9]
  PIN stream_data1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 220.4 0.72 220.6 ;
    END
  END stream_data1[0]
  PIN stream_data1[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.16 0.72 400.36 ;
    END
  END stream_data1[10]
  PIN stream_data1[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 387.56 0.72 387.76 ;
    END
  END stream_data1[11]
  PIN stream_data1[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 393.44 0.72 393.64 ;
    END
  END stream_data1[12]
  PIN stream_data1[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 414.44 0.72 414.64 ;
    END
  END stream_data1[13]
  PIN stream_data1[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 398.48 0.72 398.68 ;
    END
  END stream_data1[14]
  PIN stream_data1[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 405.2 0.72 405.4 ;
    END
  END stream_data1[15]
  PIN stream_data1[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 388.4 0.72 388.6 ;
    END
  END stream_data1[16]
  PIN stream_data1[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 413.6 0.72 413.8 ;
    END
  END stream_data1[17]
  PIN stream_data1[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 397.64 0.72 397.84 ;
    END
  END stream_data1[18]
  PIN stream_data1[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.88 0.72 407.08 ;
    END
  END stream_data1[19]
  PIN stream_data1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 228.8 0.72 229 ;
    END
  END stream_data1[1]
  PIN stream_data1[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.88 0.72 302.08 ;
    END
  END stream_data1[20]
  PIN stream_data1[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 353.12 0.72 353.32 ;
    END
  END stream_data1[21]
  PIN stream_data1[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 347.24 0.72 347.44 ;
    END
  END stream_data1[22]
  PIN stream_data1[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 374.12 0.72 374.32 ;
    END
  END stream_data1[23]
  PIN stream_data1[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 372.44 0.72 372.64 ;
    END
  END stream_data1[24]
  PIN stream_data1[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 369.92 0.72 370.12 ;
    END
  END stream_data1[25]
  PIN stream_data1[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 380.84 0.72 381.04 ;
    END
  END stream_data1[26]
  PIN stream_data1[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 363.2 0.72 363.4 ;
    END
  END stream_data1[27]
  PIN stream_data1[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 371.6 0.72 371.8 ;
    END
  END stream_data1[28]
  PIN stream_data1[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 382.52 0.72 382.72 ;
    END
  END stream_data1[29]
  PIN stream_data1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 218.72 0.72 218.92 ;
    END
  END stream_data1[2]
  PIN stream_data1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 224.6 0.72 224.8 ;
    END
  END stream_data1[3]
  PIN stream_data1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 239.72 0.72 239.92 ;
    END
  END stream_data1[4]
  PIN stream_data1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 233 0.72 233.2 ;
    END
  END stream_data1[5]
  PIN stream_data1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 219.56 0.72 219.76 ;
    END
  END stream_data1[6]
  PIN stream_data1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 222.92 0.72 223.12 ;
    END
  END stream_data1[7]
  PIN stream_data1[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 175.04 0.72 175.24 ;
    END
  END stream_data1[8]
  PIN stream_data1[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.88 0.72 218.08 ;
    END
  END stream_data1[9]
  PIN stream_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 307.76 0.72 307.96 ;
    END
  END stream_valid
  PIN stream_xpair[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 263.24 0.72 263.44 ;
    END
  END stream_xpair[0]
  PIN stream_xpair[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.52 0.72 172.72 ;
    END
  END stream_xpair[10]
  PIN stream_xpair[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 322.04 0.72 322.24 ;
    END
  END stream_xpair[1]
  PIN stream_xpair[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 326.24 0.72 326.44 ;
    END
  END stream_xpair[2]
  PIN stream_xpair[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 246.44 0.72 246.64 ;
    END
  END stream_xpair[3]
  PIN stream_xpair[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 236.36 0.72 236.56 ;
    END
  END stream_xpair[4]
  PIN stream_xpair[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 180.92 0.72 181.12 ;
    END
  END stream_xpair[5]
  PIN stream_xpair[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 177.56 0.72 177.76 ;
    END
  END stream_xpair[6]
  PIN stream_xpair[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 252.32 0.72 252.52 ;
    END
  END stream_xpair[7]
  PIN stream_xpair[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 274.16 0.72 274.36 ;
    END
  END stream_xpair[8]
  PIN stream_xpair[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 283.4 0.72 283.6 ;
    END
  END stream_xpair[9]
  PIN stream_y[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 216.2 0.72 216.4 ;
    END
  END stream_y[0]
  PIN stream_y[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 176.72 0.72 176.92 ;
    END
  END stream_y[10]
  PIN stream_y[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 171.68 0.72 171.88 ;
    END
  END stream_y[11]
  PIN stream_y[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 227.12 0.72 227.32 ;
    END
  END stream_y[1]
  PIN stream_y[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 241.4 0.72 241.6 ;
    END
  END stream_y[2]
  PIN stream_y[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 259.04 0.72 259.24 ;
    END
  END stream_y[3]
  PIN stream_y[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 174.2 0.72 174.4 ;
    END
  END stream_y[4]
  PIN stream_y[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 229.64 0.72 229.84 ;
    END
  END stream_y[5]
  PIN stream_y[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 170.84 0.72 171.04 ;
    END
  END stream_y[6]
  PIN stream_y[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 164.12 0.72 164.32 ;
    END
  END stream_y[7]
  PIN stream_y[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 163.28 0.72 163.48 ;
    END
  END stream_y[8]
  PIN stream_y[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 160.76 0.72 160.96 ;
    END
  END stream_y[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1409.86 3.56 1412.06 665.5 ;
        RECT  1379.62 3.56 1381.82 665.5 ;
        RECT  1349.38 3.56 1351.58 665.5 ;
        RECT  1319.14 3.56 1321.34 665.5 ;
        RECT  1288.9 3.56 1291.1 665.5 ;
        RECT  1258.66 3.56 1260.86 665.5 ;
        RECT  1228.42 3.56 1230.62 665.5 ;
        RECT  1198.18 3.56 1200.38 665.5 ;
        RECT  1167.94 3.56 1170.14 665.5 ;
        RECT  1137.7 3.56 1139.9 665.5 ;
        RECT  1107.46 3.56 1109.66 665.5 ;
        RECT  1077.22 3.56 1079.42 665.5 ;
        RECT  1046.98 3.56 1049.18 665.5 ;
        RECT  1016.74 3.56 1018.94 665.5 ;
        RECT  986.5 3.56 988.7 665.5 ;
        RECT  956.26 3.56 958.46 665.5 ;
        RECT  926.02 3.56 928.22 665.5 ;
        RECT  895.78 3.56 897.98 665.5 ;
        RECT  865.54 3.56 867.74 665.5 ;
        RECT  835.3 3.56 837.5 665.5 ;
        RECT  805.06 3.56 807.26 665.5 ;
        RECT  774.82 3.56 777.02 665.5 ;
        RECT  744.58 3.56 746.78 665.5 ;
        RECT  714.34 3.56 716.54 665.5 ;
        RECT  684.1 3.56 686.3 665.5 ;
        RECT  653.86 3.56 656.06 665.5 ;
        RECT  623.62 3.56 625.82 665.5 ;
        RECT  593.38 3.56 595.58 665.5 ;
        RECT  563.14 3.56 565.34 665.5 ;
        RECT  532.9 3.56 535.1 665.5 ;
        RECT  502.66 3.56 504.86 665.5 ;
        RECT  472.42 3.56 474.62 665.5 ;
        RECT  442.18 3.56 444.38 665.5 ;
        RECT  411.94 3.56 414.14 665.5 ;
        RECT  381.7 3.56 383.9 665.5 ;
        RECT  351.46 3.56 353.66 665.5 ;
        RECT  321.22 3.56 323.42 665.5 ;
        RECT  290.98 3.56 293.18 665.5 ;
        RECT  260.74 3.56 262.94 665.5 ;
        RECT  230.5 3.56 232.7 665.5 ;
        RECT  200.26 3.56 202.46 665.5 ;
        RECT  170.02 3.56 172.22 665.5 ;
        RECT  139.78 3.56 141.98 665.5 ;
        RECT  109.54 3.56 111.74 665.5 ;
        RECT  79.3 3.56 81.5 665.5 ;
        RECT  49.06 3.56 51.26 665.5 ;
        RECT  18.82 3.56 21.02 665.5 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1394.74 3.56 1396.94 665.5 ;
        RECT  1364.5 3.56 1366.7 665.5 ;
        RECT  1334.26 3.56 1336.46 665.5 ;
        RECT  1304.02 3.56 1306.22 665.5 ;
        RECT  1273.78 3.56 1275.98 665.5 ;
        RECT  1243.54 3.56 1245.74 665.5 ;
        RECT  1213.3 3.56 1215.5 665.5 ;
        RECT  1183.06 3.56 1185.26 665.5 ;
        RECT  1152.82 3.56 1155.02 665.5 ;
        RECT  1122.58 3.56 1124.78 665.5 ;
        RECT  1092.34 3.56 1094.54 665.5 ;
        RECT  1062.1 3.56 1064.3 665.5 ;
        RECT  1031.86 3.56 1034.06 665.5 ;
        RECT  1001.62 3.56 1003.82 665.5 ;
        RECT  971.38 3.56 973.58 665.5 ;
        RECT  941.14 3.56 943.34 665.5 ;
        RECT  910.9 3.56 913.1 665.5 ;
        RECT  880.66 3.56 882.86 665.5 ;
        RECT  850.42 3.56 852.62 665.5 ;
        RECT  820.18 3.56 822.38 665.5 ;
        RECT  789.94 3.56 792.14 665.5 ;
        RECT  759.7 3.56 761.9 665.5 ;
        RECT  729.46 3.56 731.66 665.5 ;
        RECT  699.22 3.56 701.42 665.5 ;
        RECT  668.98 3.56 671.18 665.5 ;
        RECT  638.74 3.56 640.94 665.5 ;
        RECT  608.5 3.56 610.7 665.5 ;
        RECT  578.26 3.56 580.46 665.5 ;
        RECT  548.02 3.56 550.22 665.5 ;
        RECT  517.78 3.56 519.98 665.5 ;
        RECT  487.54 3.56 489.74 665.5 ;
        RECT  457.3 3.56 459.5 665.5 ;
        RECT  427.06 3.56 429.26 665.5 ;
        RECT  396.82 3.56 399.02 665.5 ;
        RECT  366.58 3.56 368.78 665.5 ;
        RECT  336.34 3.56 338.54 665.5 ;
        RECT  306.1 3.56 308.3 665.5 ;
        RECT  275.86 3.56 278.06 665.5 ;
        RECT  245.62 3.56 247.82 665.5 ;
        RECT  215.38 3.56 217.58 665.5 ;
        RECT  185.14 3.56 187.34 665.5 ;
        RECT  154.9 3.56 157.1 665.5 ;
        RECT  124.66 3.56 126.86 665.5 ;
        RECT  94.42 3.56 96.62 665.5 ;
        RECT  64.18 3.56 66.38 665.5 ;
        RECT  33.94 3.56 36.14 665.5 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 3.56 1420.8 665.5 ;
    LAYER Metal2 ;
     RECT  0 3.56 1420.8 665.5 ;
    LAYER Metal3 ;
     RECT  0 3.56 1420.8 665.5 ;
    LAYER Metal4 ;
     RECT  0 3.56 1420.8 665.5 ;
    LAYER Metal5 ;
     RECT  0 3.56 1420.8 665.5 ;
    LAYER TopMetal1 ;
     RECT  0 3.56 1420.8 665.5 ;
  END
END hist_tile
END LIBRARY
