# Written by flow/abstract.tcl from the final database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO megrim_tag
  FOREIGN megrim_tag 0 0 ;
  CLASS BLOCK ;
  SIZE 176.04 BY 111.24 ;
  PIN cand_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.776 0 49.8 0.192 ;
    END
  END cand_data[0]
  PIN cand_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 0 54.84 0.192 ;
    END
  END cand_data[10]
  PIN cand_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.296 0 55.32 0.192 ;
    END
  END cand_data[11]
  PIN cand_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.824 0 55.848 0.192 ;
    END
  END cand_data[12]
  PIN cand_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 0 56.328 0.192 ;
    END
  END cand_data[13]
  PIN cand_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 0 56.856 0.192 ;
    END
  END cand_data[14]
  PIN cand_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.312 0 57.336 0.192 ;
    END
  END cand_data[15]
  PIN cand_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.84 0 57.864 0.192 ;
    END
  END cand_data[16]
  PIN cand_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 0 58.344 0.192 ;
    END
  END cand_data[17]
  PIN cand_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 0 58.872 0.192 ;
    END
  END cand_data[18]
  PIN cand_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.328 0 59.352 0.192 ;
    END
  END cand_data[19]
  PIN cand_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.256 0 50.28 0.192 ;
    END
  END cand_data[1]
  PIN cand_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 0 59.88 0.192 ;
    END
  END cand_data[20]
  PIN cand_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.336 0 60.36 0.192 ;
    END
  END cand_data[21]
  PIN cand_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.864 0 60.888 0.192 ;
    END
  END cand_data[22]
  PIN cand_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.344 0 61.368 0.192 ;
    END
  END cand_data[23]
  PIN cand_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.872 0 61.896 0.192 ;
    END
  END cand_data[24]
  PIN cand_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.352 0 62.376 0.192 ;
    END
  END cand_data[25]
  PIN cand_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.832 0 62.856 0.192 ;
    END
  END cand_data[26]
  PIN cand_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.36 0 63.384 0.192 ;
    END
  END cand_data[27]
  PIN cand_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.84 0 63.864 0.192 ;
    END
  END cand_data[28]
  PIN cand_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.368 0 64.392 0.192 ;
    END
  END cand_data[29]
  PIN cand_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 0 50.808 0.192 ;
    END
  END cand_data[2]
  PIN cand_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 0 64.872 0.192 ;
    END
  END cand_data[30]
  PIN cand_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.376 0 65.4 0.192 ;
    END
  END cand_data[31]
  PIN cand_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.856 0 65.88 0.192 ;
    END
  END cand_data[32]
  PIN cand_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.384 0 66.408 0.192 ;
    END
  END cand_data[33]
  PIN cand_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.864 0 66.888 0.192 ;
    END
  END cand_data[34]
  PIN cand_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.392 0 67.416 0.192 ;
    END
  END cand_data[35]
  PIN cand_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.872 0 67.896 0.192 ;
    END
  END cand_data[36]
  PIN cand_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.4 0 68.424 0.192 ;
    END
  END cand_data[37]
  PIN cand_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.88 0 68.904 0.192 ;
    END
  END cand_data[38]
  PIN cand_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.408 0 69.432 0.192 ;
    END
  END cand_data[39]
  PIN cand_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 0 51.288 0.192 ;
    END
  END cand_data[3]
  PIN cand_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.888 0 69.912 0.192 ;
    END
  END cand_data[40]
  PIN cand_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.416 0 70.44 0.192 ;
    END
  END cand_data[41]
  PIN cand_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.896 0 70.92 0.192 ;
    END
  END cand_data[42]
  PIN cand_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.424 0 71.448 0.192 ;
    END
  END cand_data[43]
  PIN cand_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.904 0 71.928 0.192 ;
    END
  END cand_data[44]
  PIN cand_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.432 0 72.456 0.192 ;
    END
  END cand_data[45]
  PIN cand_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.912 0 72.936 0.192 ;
    END
  END cand_data[46]
  PIN cand_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 0 73.464 0.192 ;
    END
  END cand_data[47]
  PIN cand_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.92 0 73.944 0.192 ;
    END
  END cand_data[48]
  PIN cand_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.448 0 74.472 0.192 ;
    END
  END cand_data[49]
  PIN cand_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.792 0 51.816 0.192 ;
    END
  END cand_data[4]
  PIN cand_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.928 0 74.952 0.192 ;
    END
  END cand_data[50]
  PIN cand_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.408 0 75.432 0.192 ;
    END
  END cand_data[51]
  PIN cand_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.936 0 75.96 0.192 ;
    END
  END cand_data[52]
  PIN cand_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.416 0 76.44 0.192 ;
    END
  END cand_data[53]
  PIN cand_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.944 0 76.968 0.192 ;
    END
  END cand_data[54]
  PIN cand_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 0 77.448 0.192 ;
    END
  END cand_data[55]
  PIN cand_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.952 0 77.976 0.192 ;
    END
  END cand_data[56]
  PIN cand_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.432 0 78.456 0.192 ;
    END
  END cand_data[57]
  PIN cand_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.96 0 78.984 0.192 ;
    END
  END cand_data[58]
  PIN cand_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.44 0 79.464 0.192 ;
    END
  END cand_data[59]
  PIN cand_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.272 0 52.296 0.192 ;
    END
  END cand_data[5]
  PIN cand_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 0 79.992 0.192 ;
    END
  END cand_data[60]
  PIN cand_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 0 80.472 0.192 ;
    END
  END cand_data[61]
  PIN cand_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.976 0 81 0.192 ;
    END
  END cand_data[62]
  PIN cand_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.456 0 81.48 0.192 ;
    END
  END cand_data[63]
  PIN cand_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 0 52.824 0.192 ;
    END
  END cand_data[6]
  PIN cand_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.28 0 53.304 0.192 ;
    END
  END cand_data[7]
  PIN cand_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.808 0 53.832 0.192 ;
    END
  END cand_data[8]
  PIN cand_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.288 0 54.312 0.192 ;
    END
  END cand_data[9]
  PIN cand_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.248 0 49.272 0.192 ;
    END
  END cand_ready
  PIN cand_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 0 82.008 0.192 ;
    END
  END cand_tag[0]
  PIN cand_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.024 0 87.048 0.192 ;
    END
  END cand_tag[10]
  PIN cand_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.504 0 87.528 0.192 ;
    END
  END cand_tag[11]
  PIN cand_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 0 82.488 0.192 ;
    END
  END cand_tag[1]
  PIN cand_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.992 0 83.016 0.192 ;
    END
  END cand_tag[2]
  PIN cand_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.472 0 83.496 0.192 ;
    END
  END cand_tag[3]
  PIN cand_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 0 84.024 0.192 ;
    END
  END cand_tag[4]
  PIN cand_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 0 84.504 0.192 ;
    END
  END cand_tag[5]
  PIN cand_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.008 0 85.032 0.192 ;
    END
  END cand_tag[6]
  PIN cand_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.488 0 85.512 0.192 ;
    END
  END cand_tag[7]
  PIN cand_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.016 0 86.04 0.192 ;
    END
  END cand_tag[8]
  PIN cand_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 0 86.52 0.192 ;
    END
  END cand_tag[9]
  PIN cand_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.768 0 48.792 0.192 ;
    END
  END cand_valid
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.76 0 47.784 0.192 ;
    END
  END cfg_clk
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.288 0 48.312 0.192 ;
    END
  END cfg_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.032 0 88.056 0.192 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 0 90.072 0.192 ;
    END
  END core_rst_n
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.28 0 47.304 0.192 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.024 0 9.048 0.192 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.064 0 14.088 0.192 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.544 0 14.568 0.192 ;
    END
  END reg_addr[11]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.504 0 9.528 0.192 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.032 0 10.056 0.192 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.512 0 10.536 0.192 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.04 0 11.064 0.192 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.52 0 11.544 0.192 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.048 0 12.072 0.192 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.528 0 12.552 0.192 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.056 0 13.08 0.192 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.536 0 13.56 0.192 ;
    END
  END reg_addr[9]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.152 0 31.176 0.192 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.192 0 36.216 0.192 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 0 36.696 0.192 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.2 0 37.224 0.192 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.68 0 37.704 0.192 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.208 0 38.232 0.192 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 0 38.712 0.192 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.216 0 39.24 0.192 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.696 0 39.72 0.192 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.224 0 40.248 0.192 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.704 0 40.728 0.192 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.68 0 31.704 0.192 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.232 0 41.256 0.192 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.712 0 41.736 0.192 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.24 0 42.264 0.192 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 0 42.744 0.192 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.248 0 43.272 0.192 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 0 43.752 0.192 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.256 0 44.28 0.192 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 0 44.76 0.192 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.264 0 45.288 0.192 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.744 0 45.768 0.192 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.16 0 32.184 0.192 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.272 0 46.296 0.192 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 0 46.776 0.192 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.688 0 32.712 0.192 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.168 0 33.192 0.192 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.696 0 33.72 0.192 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.176 0 34.2 0.192 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 0 34.728 0.192 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.184 0 35.208 0.192 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.712 0 35.736 0.192 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.016 0 8.04 0.192 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.072 0 15.096 0.192 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.112 0 20.136 0.192 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.592 0 20.616 0.192 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 0 21.144 0.192 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.6 0 21.624 0.192 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.128 0 22.152 0.192 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.608 0 22.632 0.192 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.088 0 23.112 0.192 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.616 0 23.64 0.192 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.096 0 24.12 0.192 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.624 0 24.648 0.192 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.552 0 15.576 0.192 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.104 0 25.128 0.192 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.632 0 25.656 0.192 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.112 0 26.136 0.192 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.64 0 26.664 0.192 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.12 0 27.144 0.192 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 0 27.672 0.192 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.128 0 28.152 0.192 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.656 0 28.68 0.192 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.136 0 29.16 0.192 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.664 0 29.688 0.192 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 0 16.104 0.192 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.144 0 30.168 0.192 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.672 0 30.696 0.192 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.56 0 16.584 0.192 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.088 0 17.112 0.192 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.568 0 17.592 0.192 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 0 18.12 0.192 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.576 0 18.6 0.192 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.104 0 19.128 0.192 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.584 0 19.608 0.192 ;
    END
  END reg_wdata[9]
  PIN reg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.544 0 8.568 0.192 ;
    END
  END reg_we
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 0 7.032 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.976 0 3 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.504 0 3.528 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.984 0 4.008 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 0 4.536 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.52 0 5.544 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.528 0 6.552 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.88 0 158.904 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.896 0 160.92 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.912 0 162.936 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.928 0 164.952 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.944 0 166.968 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.96 0 168.984 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.024 0 171.048 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.04 0 173.064 0.192 ;
    END
  END scan_out[7]
  PIN score_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.08 0 94.104 0.192 ;
    END
  END score_data[0]
  PIN score_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.336 0 114.36 0.192 ;
    END
  END score_data[10]
  PIN score_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.352 0 116.376 0.192 ;
    END
  END score_data[11]
  PIN score_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.368 0 118.392 0.192 ;
    END
  END score_data[12]
  PIN score_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.384 0 120.408 0.192 ;
    END
  END score_data[13]
  PIN score_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.4 0 122.424 0.192 ;
    END
  END score_data[14]
  PIN score_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 0 124.488 0.192 ;
    END
  END score_data[15]
  PIN score_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.48 0 126.504 0.192 ;
    END
  END score_data[16]
  PIN score_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.496 0 128.52 0.192 ;
    END
  END score_data[17]
  PIN score_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.512 0 130.536 0.192 ;
    END
  END score_data[18]
  PIN score_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.528 0 132.552 0.192 ;
    END
  END score_data[19]
  PIN score_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.096 0 96.12 0.192 ;
    END
  END score_data[1]
  PIN score_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.544 0 134.568 0.192 ;
    END
  END score_data[20]
  PIN score_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.608 0 136.632 0.192 ;
    END
  END score_data[21]
  PIN score_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.624 0 138.648 0.192 ;
    END
  END score_data[22]
  PIN score_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 0 140.664 0.192 ;
    END
  END score_data[23]
  PIN score_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 0 142.68 0.192 ;
    END
  END score_data[24]
  PIN score_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 0 144.696 0.192 ;
    END
  END score_data[25]
  PIN score_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.736 0 146.76 0.192 ;
    END
  END score_data[26]
  PIN score_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.752 0 148.776 0.192 ;
    END
  END score_data[27]
  PIN score_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.768 0 150.792 0.192 ;
    END
  END score_data[28]
  PIN score_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.784 0 152.808 0.192 ;
    END
  END score_data[29]
  PIN score_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.112 0 98.136 0.192 ;
    END
  END score_data[2]
  PIN score_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.8 0 154.824 0.192 ;
    END
  END score_data[30]
  PIN score_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.816 0 156.84 0.192 ;
    END
  END score_data[31]
  PIN score_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.176 0 100.2 0.192 ;
    END
  END score_data[3]
  PIN score_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.192 0 102.216 0.192 ;
    END
  END score_data[4]
  PIN score_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.208 0 104.232 0.192 ;
    END
  END score_data[5]
  PIN score_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.224 0 106.248 0.192 ;
    END
  END score_data[6]
  PIN score_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.24 0 108.264 0.192 ;
    END
  END score_data[7]
  PIN score_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.256 0 110.28 0.192 ;
    END
  END score_data[8]
  PIN score_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.32 0 112.344 0.192 ;
    END
  END score_data[9]
  PIN score_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.064 0 92.088 0.192 ;
    END
  END score_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.536 0 7.56 0.192 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  167.58 1.071 169.38 110.169 ;
        RECT  160.38 1.071 162.18 110.169 ;
        RECT  153.18 1.071 154.98 110.169 ;
        RECT  145.98 1.071 147.78 110.169 ;
        RECT  138.78 1.071 140.58 110.169 ;
        RECT  131.58 1.071 133.38 110.169 ;
        RECT  124.38 1.071 126.18 110.169 ;
        RECT  117.18 1.071 118.98 110.169 ;
        RECT  109.98 1.071 111.78 110.169 ;
        RECT  102.78 1.071 104.58 110.169 ;
        RECT  95.58 1.071 97.38 110.169 ;
        RECT  88.38 1.071 90.18 110.169 ;
        RECT  81.18 1.071 82.98 110.169 ;
        RECT  73.98 1.071 75.78 110.169 ;
        RECT  66.78 1.071 68.58 110.169 ;
        RECT  59.58 1.071 61.38 110.169 ;
        RECT  52.38 1.071 54.18 110.169 ;
        RECT  45.18 1.071 46.98 110.169 ;
        RECT  37.98 1.071 39.78 110.169 ;
        RECT  30.78 1.071 32.58 110.169 ;
        RECT  23.58 1.071 25.38 110.169 ;
        RECT  16.38 1.071 18.18 110.169 ;
        RECT  9.18 1.071 10.98 110.169 ;
        RECT  1.98 1.071 3.78 110.169 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  171.18 1.071 172.98 110.169 ;
        RECT  163.98 1.071 165.78 110.169 ;
        RECT  156.78 1.071 158.58 110.169 ;
        RECT  149.58 1.071 151.38 110.169 ;
        RECT  142.38 1.071 144.18 110.169 ;
        RECT  135.18 1.071 136.98 110.169 ;
        RECT  127.98 1.071 129.78 110.169 ;
        RECT  120.78 1.071 122.58 110.169 ;
        RECT  113.58 1.071 115.38 110.169 ;
        RECT  106.38 1.071 108.18 110.169 ;
        RECT  99.18 1.071 100.98 110.169 ;
        RECT  91.98 1.071 93.78 110.169 ;
        RECT  84.78 1.071 86.58 110.169 ;
        RECT  77.58 1.071 79.38 110.169 ;
        RECT  70.38 1.071 72.18 110.169 ;
        RECT  63.18 1.071 64.98 110.169 ;
        RECT  55.98 1.071 57.78 110.169 ;
        RECT  48.78 1.071 50.58 110.169 ;
        RECT  41.58 1.071 43.38 110.169 ;
        RECT  34.38 1.071 36.18 110.169 ;
        RECT  27.18 1.071 28.98 110.169 ;
        RECT  19.98 1.071 21.78 110.169 ;
        RECT  12.78 1.071 14.58 110.169 ;
        RECT  5.58 1.071 7.38 110.169 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 176.04 111.24 ;
    LAYER LVTP ;
     RECT  0 0 176.04 111.24 ;
    LAYER RVTN ;
     RECT  0 0 176.04 111.24 ;
    LAYER RVTP ;
     RECT  0 0 176.04 111.24 ;
    LAYER SLVTN ;
     RECT  0 0 176.04 111.24 ;
    LAYER SLVTP ;
     RECT  0 0 176.04 111.24 ;
    LAYER M1 ;
     RECT  0 0 176.04 111.24 ;
    LAYER M2 ;
     RECT  0 0 176.04 111.24 ;
    LAYER M3 ;
     RECT  0 0 176.04 111.24 ;
    LAYER M4 ;
     RECT  0 0 176.04 111.24 ;
    LAYER M5 ;
     RECT  0 0 2.904 0.264 ;
     RECT  3.072 0 3.432 0.264 ;
     RECT  3.6 0 3.912 0.264 ;
     RECT  4.08 0 4.44 0.264 ;
     RECT  4.608 0 4.92 0.264 ;
     RECT  5.088 0 5.448 0.264 ;
     RECT  5.616 0 5.928 0.264 ;
     RECT  6.096 0 6.456 0.264 ;
     RECT  6.624 0 6.936 0.264 ;
     RECT  7.104 0 7.464 0.264 ;
     RECT  7.632 0 7.944 0.264 ;
     RECT  8.112 0 8.472 0.264 ;
     RECT  8.64 0 8.952 0.264 ;
     RECT  9.12 0 9.432 0.264 ;
     RECT  9.6 0 9.96 0.264 ;
     RECT  10.128 0 10.44 0.264 ;
     RECT  10.608 0 10.968 0.264 ;
     RECT  11.136 0 11.448 0.264 ;
     RECT  11.616 0 11.976 0.264 ;
     RECT  12.144 0 12.456 0.264 ;
     RECT  12.624 0 12.984 0.264 ;
     RECT  13.152 0 13.464 0.264 ;
     RECT  13.632 0 13.992 0.264 ;
     RECT  14.16 0 14.472 0.264 ;
     RECT  14.64 0 15 0.264 ;
     RECT  15.168 0 15.48 0.264 ;
     RECT  15.648 0 16.008 0.264 ;
     RECT  16.176 0 16.488 0.264 ;
     RECT  16.656 0 17.016 0.264 ;
     RECT  17.184 0 17.496 0.264 ;
     RECT  17.664 0 18.024 0.264 ;
     RECT  18.192 0 18.504 0.264 ;
     RECT  18.672 0 19.032 0.264 ;
     RECT  19.2 0 19.512 0.264 ;
     RECT  19.68 0 20.04 0.264 ;
     RECT  20.208 0 20.52 0.264 ;
     RECT  20.688 0 21.048 0.264 ;
     RECT  21.216 0 21.528 0.264 ;
     RECT  21.696 0 22.056 0.264 ;
     RECT  22.224 0 22.536 0.264 ;
     RECT  22.704 0 23.016 0.264 ;
     RECT  23.184 0 23.544 0.264 ;
     RECT  23.712 0 24.024 0.264 ;
     RECT  24.192 0 24.552 0.264 ;
     RECT  24.72 0 25.032 0.264 ;
     RECT  25.2 0 25.56 0.264 ;
     RECT  25.728 0 26.04 0.264 ;
     RECT  26.208 0 26.568 0.264 ;
     RECT  26.736 0 27.048 0.264 ;
     RECT  27.216 0 27.576 0.264 ;
     RECT  27.744 0 28.056 0.264 ;
     RECT  28.224 0 28.584 0.264 ;
     RECT  28.752 0 29.064 0.264 ;
     RECT  29.232 0 29.592 0.264 ;
     RECT  29.76 0 30.072 0.264 ;
     RECT  30.24 0 30.6 0.264 ;
     RECT  30.768 0 31.08 0.264 ;
     RECT  31.248 0 31.608 0.264 ;
     RECT  31.776 0 32.088 0.264 ;
     RECT  32.256 0 32.616 0.264 ;
     RECT  32.784 0 33.096 0.264 ;
     RECT  33.264 0 33.624 0.264 ;
     RECT  33.792 0 34.104 0.264 ;
     RECT  34.272 0 34.632 0.264 ;
     RECT  34.8 0 35.112 0.264 ;
     RECT  35.28 0 35.64 0.264 ;
     RECT  35.808 0 36.12 0.264 ;
     RECT  36.288 0 36.6 0.264 ;
     RECT  36.768 0 37.128 0.264 ;
     RECT  37.296 0 37.608 0.264 ;
     RECT  37.776 0 38.136 0.264 ;
     RECT  38.304 0 38.616 0.264 ;
     RECT  38.784 0 39.144 0.264 ;
     RECT  39.312 0 39.624 0.264 ;
     RECT  39.792 0 40.152 0.264 ;
     RECT  40.32 0 40.632 0.264 ;
     RECT  40.8 0 41.16 0.264 ;
     RECT  41.328 0 41.64 0.264 ;
     RECT  41.808 0 42.168 0.264 ;
     RECT  42.336 0 42.648 0.264 ;
     RECT  42.816 0 43.176 0.264 ;
     RECT  43.344 0 43.656 0.264 ;
     RECT  43.824 0 44.184 0.264 ;
     RECT  44.352 0 44.664 0.264 ;
     RECT  44.832 0 45.192 0.264 ;
     RECT  45.36 0 45.672 0.264 ;
     RECT  45.84 0 46.2 0.264 ;
     RECT  46.368 0 46.68 0.264 ;
     RECT  46.848 0 47.208 0.264 ;
     RECT  47.376 0 47.688 0.264 ;
     RECT  47.856 0 48.216 0.264 ;
     RECT  48.384 0 48.696 0.264 ;
     RECT  48.864 0 49.176 0.264 ;
     RECT  49.344 0 49.704 0.264 ;
     RECT  49.872 0 50.184 0.264 ;
     RECT  50.352 0 50.712 0.264 ;
     RECT  50.88 0 51.192 0.264 ;
     RECT  51.36 0 51.72 0.264 ;
     RECT  51.888 0 52.2 0.264 ;
     RECT  52.368 0 52.728 0.264 ;
     RECT  52.896 0 53.208 0.264 ;
     RECT  53.376 0 53.736 0.264 ;
     RECT  53.904 0 54.216 0.264 ;
     RECT  54.384 0 54.744 0.264 ;
     RECT  54.912 0 55.224 0.264 ;
     RECT  55.392 0 55.752 0.264 ;
     RECT  55.92 0 56.232 0.264 ;
     RECT  56.4 0 56.76 0.264 ;
     RECT  56.928 0 57.24 0.264 ;
     RECT  57.408 0 57.768 0.264 ;
     RECT  57.936 0 58.248 0.264 ;
     RECT  58.416 0 58.776 0.264 ;
     RECT  58.944 0 59.256 0.264 ;
     RECT  59.424 0 59.784 0.264 ;
     RECT  59.952 0 60.264 0.264 ;
     RECT  60.432 0 60.792 0.264 ;
     RECT  60.96 0 61.272 0.264 ;
     RECT  61.44 0 61.8 0.264 ;
     RECT  61.968 0 62.28 0.264 ;
     RECT  62.448 0 62.76 0.264 ;
     RECT  62.928 0 63.288 0.264 ;
     RECT  63.456 0 63.768 0.264 ;
     RECT  63.936 0 64.296 0.264 ;
     RECT  64.464 0 64.776 0.264 ;
     RECT  64.944 0 65.304 0.264 ;
     RECT  65.472 0 65.784 0.264 ;
     RECT  65.952 0 66.312 0.264 ;
     RECT  66.48 0 66.792 0.264 ;
     RECT  66.96 0 67.32 0.264 ;
     RECT  67.488 0 67.8 0.264 ;
     RECT  67.968 0 68.328 0.264 ;
     RECT  68.496 0 68.808 0.264 ;
     RECT  68.976 0 69.336 0.264 ;
     RECT  69.504 0 69.816 0.264 ;
     RECT  69.984 0 70.344 0.264 ;
     RECT  70.512 0 70.824 0.264 ;
     RECT  70.992 0 71.352 0.264 ;
     RECT  71.52 0 71.832 0.264 ;
     RECT  72 0 72.36 0.264 ;
     RECT  72.528 0 72.84 0.264 ;
     RECT  73.008 0 73.368 0.264 ;
     RECT  73.536 0 73.848 0.264 ;
     RECT  74.016 0 74.376 0.264 ;
     RECT  74.544 0 74.856 0.264 ;
     RECT  75.024 0 75.336 0.264 ;
     RECT  75.504 0 75.864 0.264 ;
     RECT  76.032 0 76.344 0.264 ;
     RECT  76.512 0 76.872 0.264 ;
     RECT  77.04 0 77.352 0.264 ;
     RECT  77.52 0 77.88 0.264 ;
     RECT  78.048 0 78.36 0.264 ;
     RECT  78.528 0 78.888 0.264 ;
     RECT  79.056 0 79.368 0.264 ;
     RECT  79.536 0 79.896 0.264 ;
     RECT  80.064 0 80.376 0.264 ;
     RECT  80.544 0 80.904 0.264 ;
     RECT  81.072 0 81.384 0.264 ;
     RECT  81.552 0 81.912 0.264 ;
     RECT  82.08 0 82.392 0.264 ;
     RECT  82.56 0 82.92 0.264 ;
     RECT  83.088 0 83.4 0.264 ;
     RECT  83.568 0 83.928 0.264 ;
     RECT  84.096 0 84.408 0.264 ;
     RECT  84.576 0 84.936 0.264 ;
     RECT  85.104 0 85.416 0.264 ;
     RECT  85.584 0 85.944 0.264 ;
     RECT  86.112 0 86.424 0.264 ;
     RECT  86.592 0 86.952 0.264 ;
     RECT  87.12 0 87.432 0.264 ;
     RECT  87.6 0 87.96 0.264 ;
     RECT  88.128 0 89.976 0.264 ;
     RECT  90.144 0 91.992 0.264 ;
     RECT  92.16 0 94.008 0.264 ;
     RECT  94.176 0 96.024 0.264 ;
     RECT  96.192 0 98.04 0.264 ;
     RECT  98.208 0 100.104 0.264 ;
     RECT  100.272 0 102.12 0.264 ;
     RECT  102.288 0 104.136 0.264 ;
     RECT  104.304 0 106.152 0.264 ;
     RECT  106.32 0 108.168 0.264 ;
     RECT  108.336 0 110.184 0.264 ;
     RECT  110.352 0 112.248 0.264 ;
     RECT  112.416 0 114.264 0.264 ;
     RECT  114.432 0 116.28 0.264 ;
     RECT  116.448 0 118.296 0.264 ;
     RECT  118.464 0 120.312 0.264 ;
     RECT  120.48 0 122.328 0.264 ;
     RECT  122.496 0 124.392 0.264 ;
     RECT  124.56 0 126.408 0.264 ;
     RECT  126.576 0 128.424 0.264 ;
     RECT  128.592 0 130.44 0.264 ;
     RECT  130.608 0 132.456 0.264 ;
     RECT  132.624 0 134.472 0.264 ;
     RECT  134.64 0 136.536 0.264 ;
     RECT  136.704 0 138.552 0.264 ;
     RECT  138.72 0 140.568 0.264 ;
     RECT  140.736 0 142.584 0.264 ;
     RECT  142.752 0 144.6 0.264 ;
     RECT  144.768 0 146.664 0.264 ;
     RECT  146.832 0 148.68 0.264 ;
     RECT  148.848 0 150.696 0.264 ;
     RECT  150.864 0 152.712 0.264 ;
     RECT  152.88 0 154.728 0.264 ;
     RECT  154.896 0 156.744 0.264 ;
     RECT  156.912 0 158.808 0.264 ;
     RECT  158.976 0 160.824 0.264 ;
     RECT  160.992 0 162.84 0.264 ;
     RECT  163.008 0 164.856 0.264 ;
     RECT  165.024 0 166.872 0.264 ;
     RECT  167.04 0 168.888 0.264 ;
     RECT  169.056 0 170.952 0.264 ;
     RECT  171.12 0 172.968 0.264 ;
     RECT  173.136 0 176.04 0.264 ;
     RECT  0 0.264 176.04 111.24 ;
    LAYER M6 ;
     RECT  0 0 176.04 111.24 ;
    LAYER M7 ;
     RECT  0 0 176.04 111.24 ;
    LAYER M8 ;
     RECT  0 0 176.04 111.24 ;
    LAYER M9 ;
     RECT  0 0 176.04 111.24 ;
  END
END megrim_tag
END LIBRARY
