VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tcf_slice
  FOREIGN tcf_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 143.154 BY 96.12 ;
  PIN adv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 48.528 143.154 48.552 ;
    END
  END adv
  PIN bist_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 44.496 143.154 44.52 ;
    END
  END bist_addr[0]
  PIN bist_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 44.016 143.154 44.04 ;
    END
  END bist_addr[1]
  PIN bist_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 43.488 143.154 43.512 ;
    END
  END bist_addr[2]
  PIN bist_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 43.008 143.154 43.032 ;
    END
  END bist_addr[3]
  PIN bist_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 42.48 143.154 42.504 ;
    END
  END bist_addr[4]
  PIN bist_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 41.952 143.154 41.976 ;
    END
  END bist_addr[5]
  PIN bist_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 41.472 143.154 41.496 ;
    END
  END bist_addr[6]
  PIN bist_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 40.944 143.154 40.968 ;
    END
  END bist_addr[7]
  PIN bist_clear
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 39.936 143.154 39.96 ;
    END
  END bist_clear
  PIN bist_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 40.416 143.154 40.44 ;
    END
  END bist_data
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 46.032 143.154 46.056 ;
    END
  END bist_en
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 39.408 143.154 39.432 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 38.88 143.154 38.904 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 38.4 143.154 38.424 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 37.872 143.154 37.896 ;
    END
  END bist_fail[3]
  PIN bist_read
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 45.024 143.154 45.048 ;
    END
  END bist_read
  PIN bist_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 45.552 143.154 45.576 ;
    END
  END bist_write
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 48.048 143.154 48.072 ;
    END
  END clk
  PIN ctrl_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 61.536 143.154 61.56 ;
    END
  END ctrl_addr[0]
  PIN ctrl_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 61.104 143.154 61.128 ;
    END
  END ctrl_addr[1]
  PIN ctrl_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 60.72 143.154 60.744 ;
    END
  END ctrl_addr[2]
  PIN ctrl_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 60.288 143.154 60.312 ;
    END
  END ctrl_addr[3]
  PIN ctrl_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 59.904 143.154 59.928 ;
    END
  END ctrl_addr[4]
  PIN ctrl_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 59.472 143.154 59.496 ;
    END
  END ctrl_addr[5]
  PIN ctrl_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 59.088 143.154 59.112 ;
    END
  END ctrl_addr[6]
  PIN ctrl_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 58.656 143.154 58.68 ;
    END
  END ctrl_addr[7]
  PIN ctrl_bank[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 58.272 143.154 58.296 ;
    END
  END ctrl_bank[0]
  PIN ctrl_bank[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 57.84 143.154 57.864 ;
    END
  END ctrl_bank[1]
  PIN ctrl_drain
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 57.456 143.154 57.48 ;
    END
  END ctrl_drain
  PIN ctrl_forward[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 57.024 143.154 57.048 ;
    END
  END ctrl_forward[0]
  PIN ctrl_forward[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 56.592 143.154 56.616 ;
    END
  END ctrl_forward[1]
  PIN ctrl_forward[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 56.208 143.154 56.232 ;
    END
  END ctrl_forward[2]
  PIN ctrl_forward[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 55.776 143.154 55.8 ;
    END
  END ctrl_forward[3]
  PIN ctrl_forward[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 55.392 143.154 55.416 ;
    END
  END ctrl_forward[4]
  PIN ctrl_forward[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 54.96 143.154 54.984 ;
    END
  END ctrl_forward[5]
  PIN ctrl_forward[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 54.576 143.154 54.6 ;
    END
  END ctrl_forward[6]
  PIN ctrl_forward[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 54.144 143.154 54.168 ;
    END
  END ctrl_forward[7]
  PIN ctrl_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 53.76 143.154 53.784 ;
    END
  END ctrl_mask[0]
  PIN ctrl_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 53.328 143.154 53.352 ;
    END
  END ctrl_mask[1]
  PIN ctrl_mask[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 52.944 143.154 52.968 ;
    END
  END ctrl_mask[2]
  PIN ctrl_mask[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 52.512 143.154 52.536 ;
    END
  END ctrl_mask[3]
  PIN ctrl_read
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 52.08 143.154 52.104 ;
    END
  END ctrl_read
  PIN ctrl_slot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 51.696 143.154 51.72 ;
    END
  END ctrl_slot[0]
  PIN ctrl_slot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 51.264 143.154 51.288 ;
    END
  END ctrl_slot[1]
  PIN ctrl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 50.88 143.154 50.904 ;
    END
  END ctrl_valid
  PIN ctrl_wb_pend
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 50.448 143.154 50.472 ;
    END
  END ctrl_wb_pend
  PIN ctrl_wb_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 50.064 143.154 50.088 ;
    END
  END ctrl_wb_write
  PIN lane_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 91.488 143.154 91.512 ;
    END
  END lane_in[0]
  PIN lane_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 87.408 143.154 87.432 ;
    END
  END lane_in[10]
  PIN lane_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 86.976 143.154 87 ;
    END
  END lane_in[11]
  PIN lane_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 86.544 143.154 86.568 ;
    END
  END lane_in[12]
  PIN lane_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 86.16 143.154 86.184 ;
    END
  END lane_in[13]
  PIN lane_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 85.728 143.154 85.752 ;
    END
  END lane_in[14]
  PIN lane_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 85.344 143.154 85.368 ;
    END
  END lane_in[15]
  PIN lane_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 84.912 143.154 84.936 ;
    END
  END lane_in[16]
  PIN lane_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 84.528 143.154 84.552 ;
    END
  END lane_in[17]
  PIN lane_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 84.096 143.154 84.12 ;
    END
  END lane_in[18]
  PIN lane_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 83.712 143.154 83.736 ;
    END
  END lane_in[19]
  PIN lane_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 91.056 143.154 91.08 ;
    END
  END lane_in[1]
  PIN lane_in[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 83.28 143.154 83.304 ;
    END
  END lane_in[20]
  PIN lane_in[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 82.848 143.154 82.872 ;
    END
  END lane_in[21]
  PIN lane_in[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 82.464 143.154 82.488 ;
    END
  END lane_in[22]
  PIN lane_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 82.032 143.154 82.056 ;
    END
  END lane_in[23]
  PIN lane_in[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 81.648 143.154 81.672 ;
    END
  END lane_in[24]
  PIN lane_in[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 81.216 143.154 81.24 ;
    END
  END lane_in[25]
  PIN lane_in[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 80.832 143.154 80.856 ;
    END
  END lane_in[26]
  PIN lane_in[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 80.4 143.154 80.424 ;
    END
  END lane_in[27]
  PIN lane_in[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 80.016 143.154 80.04 ;
    END
  END lane_in[28]
  PIN lane_in[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 79.584 143.154 79.608 ;
    END
  END lane_in[29]
  PIN lane_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 90.672 143.154 90.696 ;
    END
  END lane_in[2]
  PIN lane_in[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 79.2 143.154 79.224 ;
    END
  END lane_in[30]
  PIN lane_in[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 78.768 143.154 78.792 ;
    END
  END lane_in[31]
  PIN lane_in[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 78.336 143.154 78.36 ;
    END
  END lane_in[32]
  PIN lane_in[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 77.952 143.154 77.976 ;
    END
  END lane_in[33]
  PIN lane_in[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 77.52 143.154 77.544 ;
    END
  END lane_in[34]
  PIN lane_in[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 77.136 143.154 77.16 ;
    END
  END lane_in[35]
  PIN lane_in[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 76.704 143.154 76.728 ;
    END
  END lane_in[36]
  PIN lane_in[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 76.32 143.154 76.344 ;
    END
  END lane_in[37]
  PIN lane_in[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 75.888 143.154 75.912 ;
    END
  END lane_in[38]
  PIN lane_in[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 75.504 143.154 75.528 ;
    END
  END lane_in[39]
  PIN lane_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 90.24 143.154 90.264 ;
    END
  END lane_in[3]
  PIN lane_in[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 75.072 143.154 75.096 ;
    END
  END lane_in[40]
  PIN lane_in[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 74.688 143.154 74.712 ;
    END
  END lane_in[41]
  PIN lane_in[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 74.256 143.154 74.28 ;
    END
  END lane_in[42]
  PIN lane_in[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 73.824 143.154 73.848 ;
    END
  END lane_in[43]
  PIN lane_in[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 73.44 143.154 73.464 ;
    END
  END lane_in[44]
  PIN lane_in[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 73.008 143.154 73.032 ;
    END
  END lane_in[45]
  PIN lane_in[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 72.624 143.154 72.648 ;
    END
  END lane_in[46]
  PIN lane_in[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 72.192 143.154 72.216 ;
    END
  END lane_in[47]
  PIN lane_in[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 71.808 143.154 71.832 ;
    END
  END lane_in[48]
  PIN lane_in[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 71.376 143.154 71.4 ;
    END
  END lane_in[49]
  PIN lane_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 89.856 143.154 89.88 ;
    END
  END lane_in[4]
  PIN lane_in[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 70.992 143.154 71.016 ;
    END
  END lane_in[50]
  PIN lane_in[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 70.56 143.154 70.584 ;
    END
  END lane_in[51]
  PIN lane_in[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 70.176 143.154 70.2 ;
    END
  END lane_in[52]
  PIN lane_in[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 69.744 143.154 69.768 ;
    END
  END lane_in[53]
  PIN lane_in[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 69.312 143.154 69.336 ;
    END
  END lane_in[54]
  PIN lane_in[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 68.928 143.154 68.952 ;
    END
  END lane_in[55]
  PIN lane_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 89.424 143.154 89.448 ;
    END
  END lane_in[5]
  PIN lane_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 89.04 143.154 89.064 ;
    END
  END lane_in[6]
  PIN lane_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 88.608 143.154 88.632 ;
    END
  END lane_in[7]
  PIN lane_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 88.224 143.154 88.248 ;
    END
  END lane_in[8]
  PIN lane_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 87.792 143.154 87.816 ;
    END
  END lane_in[9]
  PIN lane_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 37.392 143.154 37.416 ;
    END
  END lane_out[0]
  PIN lane_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 32.256 143.154 32.28 ;
    END
  END lane_out[10]
  PIN lane_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 31.776 143.154 31.8 ;
    END
  END lane_out[11]
  PIN lane_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 31.248 143.154 31.272 ;
    END
  END lane_out[12]
  PIN lane_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 30.72 143.154 30.744 ;
    END
  END lane_out[13]
  PIN lane_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 30.24 143.154 30.264 ;
    END
  END lane_out[14]
  PIN lane_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 29.712 143.154 29.736 ;
    END
  END lane_out[15]
  PIN lane_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 29.184 143.154 29.208 ;
    END
  END lane_out[16]
  PIN lane_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 28.704 143.154 28.728 ;
    END
  END lane_out[17]
  PIN lane_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 28.176 143.154 28.2 ;
    END
  END lane_out[18]
  PIN lane_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 27.648 143.154 27.672 ;
    END
  END lane_out[19]
  PIN lane_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 36.864 143.154 36.888 ;
    END
  END lane_out[1]
  PIN lane_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 27.168 143.154 27.192 ;
    END
  END lane_out[20]
  PIN lane_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 26.64 143.154 26.664 ;
    END
  END lane_out[21]
  PIN lane_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 26.16 143.154 26.184 ;
    END
  END lane_out[22]
  PIN lane_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 25.632 143.154 25.656 ;
    END
  END lane_out[23]
  PIN lane_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 25.104 143.154 25.128 ;
    END
  END lane_out[24]
  PIN lane_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 24.624 143.154 24.648 ;
    END
  END lane_out[25]
  PIN lane_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 24.096 143.154 24.12 ;
    END
  END lane_out[26]
  PIN lane_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 23.568 143.154 23.592 ;
    END
  END lane_out[27]
  PIN lane_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 23.088 143.154 23.112 ;
    END
  END lane_out[28]
  PIN lane_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 22.56 143.154 22.584 ;
    END
  END lane_out[29]
  PIN lane_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 36.336 143.154 36.36 ;
    END
  END lane_out[2]
  PIN lane_out[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 22.08 143.154 22.104 ;
    END
  END lane_out[30]
  PIN lane_out[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 21.552 143.154 21.576 ;
    END
  END lane_out[31]
  PIN lane_out[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 21.024 143.154 21.048 ;
    END
  END lane_out[32]
  PIN lane_out[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 20.544 143.154 20.568 ;
    END
  END lane_out[33]
  PIN lane_out[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 20.016 143.154 20.04 ;
    END
  END lane_out[34]
  PIN lane_out[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 19.488 143.154 19.512 ;
    END
  END lane_out[35]
  PIN lane_out[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 19.008 143.154 19.032 ;
    END
  END lane_out[36]
  PIN lane_out[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 18.48 143.154 18.504 ;
    END
  END lane_out[37]
  PIN lane_out[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 17.952 143.154 17.976 ;
    END
  END lane_out[38]
  PIN lane_out[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 17.472 143.154 17.496 ;
    END
  END lane_out[39]
  PIN lane_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 35.856 143.154 35.88 ;
    END
  END lane_out[3]
  PIN lane_out[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 16.944 143.154 16.968 ;
    END
  END lane_out[40]
  PIN lane_out[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 16.464 143.154 16.488 ;
    END
  END lane_out[41]
  PIN lane_out[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 15.936 143.154 15.96 ;
    END
  END lane_out[42]
  PIN lane_out[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 15.408 143.154 15.432 ;
    END
  END lane_out[43]
  PIN lane_out[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 14.928 143.154 14.952 ;
    END
  END lane_out[44]
  PIN lane_out[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 14.4 143.154 14.424 ;
    END
  END lane_out[45]
  PIN lane_out[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 13.872 143.154 13.896 ;
    END
  END lane_out[46]
  PIN lane_out[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 13.392 143.154 13.416 ;
    END
  END lane_out[47]
  PIN lane_out[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 12.864 143.154 12.888 ;
    END
  END lane_out[48]
  PIN lane_out[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 12.336 143.154 12.36 ;
    END
  END lane_out[49]
  PIN lane_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 35.328 143.154 35.352 ;
    END
  END lane_out[4]
  PIN lane_out[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 11.856 143.154 11.88 ;
    END
  END lane_out[50]
  PIN lane_out[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 11.328 143.154 11.352 ;
    END
  END lane_out[51]
  PIN lane_out[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 10.848 143.154 10.872 ;
    END
  END lane_out[52]
  PIN lane_out[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 10.32 143.154 10.344 ;
    END
  END lane_out[53]
  PIN lane_out[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 9.792 143.154 9.816 ;
    END
  END lane_out[54]
  PIN lane_out[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 9.312 143.154 9.336 ;
    END
  END lane_out[55]
  PIN lane_out[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 8.784 143.154 8.808 ;
    END
  END lane_out[56]
  PIN lane_out[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 8.256 143.154 8.28 ;
    END
  END lane_out[57]
  PIN lane_out[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 7.776 143.154 7.8 ;
    END
  END lane_out[58]
  PIN lane_out[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 7.248 143.154 7.272 ;
    END
  END lane_out[59]
  PIN lane_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 34.8 143.154 34.824 ;
    END
  END lane_out[5]
  PIN lane_out[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 6.72 143.154 6.744 ;
    END
  END lane_out[60]
  PIN lane_out[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 6.24 143.154 6.264 ;
    END
  END lane_out[61]
  PIN lane_out[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 5.712 143.154 5.736 ;
    END
  END lane_out[62]
  PIN lane_out[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 5.232 143.154 5.256 ;
    END
  END lane_out[63]
  PIN lane_out[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 4.704 143.154 4.728 ;
    END
  END lane_out[64]
  PIN lane_out[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 4.176 143.154 4.2 ;
    END
  END lane_out[65]
  PIN lane_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 34.32 143.154 34.344 ;
    END
  END lane_out[6]
  PIN lane_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 33.792 143.154 33.816 ;
    END
  END lane_out[7]
  PIN lane_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 33.264 143.154 33.288 ;
    END
  END lane_out[8]
  PIN lane_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 32.784 143.154 32.808 ;
    END
  END lane_out[9]
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 61.968 143.154 61.992 ;
    END
  END rst
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 91.92 143.154 91.944 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 93.936 143.154 93.96 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 93.552 143.154 93.576 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 93.12 143.154 93.144 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 92.736 143.154 92.76 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 3.696 143.154 3.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 3.168 143.154 3.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 2.64 143.154 2.664 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 2.16 143.154 2.184 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 92.304 143.154 92.328 ;
    END
  END test_mode
  PIN win_base[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 68.496 143.154 68.52 ;
    END
  END win_base[0]
  PIN win_base[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 68.112 143.154 68.136 ;
    END
  END win_base[1]
  PIN win_base[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 67.68 143.154 67.704 ;
    END
  END win_base[2]
  PIN win_base[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 67.296 143.154 67.32 ;
    END
  END win_base[3]
  PIN win_base[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 66.864 143.154 66.888 ;
    END
  END win_base[4]
  PIN win_base[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 66.48 143.154 66.504 ;
    END
  END win_base[5]
  PIN win_base[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 66.048 143.154 66.072 ;
    END
  END win_base[6]
  PIN win_base[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 65.616 143.154 65.64 ;
    END
  END win_base[7]
  PIN win_slope[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 65.232 143.154 65.256 ;
    END
  END win_slope[0]
  PIN win_slope[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 64.8 143.154 64.824 ;
    END
  END win_slope[1]
  PIN win_slope[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 64.416 143.154 64.44 ;
    END
  END win_slope[2]
  PIN win_slope[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 63.984 143.154 64.008 ;
    END
  END win_slope[3]
  PIN win_slope[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 63.6 143.154 63.624 ;
    END
  END win_slope[4]
  PIN win_slope[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 63.168 143.154 63.192 ;
    END
  END win_slope[5]
  PIN win_slope[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 62.784 143.154 62.808 ;
    END
  END win_slope[6]
  PIN win_slope[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  143.07 62.352 143.154 62.376 ;
    END
  END win_slope[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 93.633 142.074 93.921 ;
        RECT  1.08 88.233 142.074 88.521 ;
        RECT  1.08 82.833 142.074 83.121 ;
        RECT  1.08 77.433 142.074 77.721 ;
        RECT  1.08 72.033 142.074 72.321 ;
        RECT  1.08 66.633 142.074 66.921 ;
        RECT  1.08 61.233 142.074 61.521 ;
        RECT  1.08 55.833 142.074 56.121 ;
        RECT  1.08 50.433 142.074 50.721 ;
        RECT  1.08 45.033 142.074 45.321 ;
        RECT  1.08 39.633 142.074 39.921 ;
        RECT  1.08 34.233 142.074 34.521 ;
        RECT  1.08 28.833 142.074 29.121 ;
        RECT  1.08 23.433 142.074 23.721 ;
        RECT  1.08 18.033 142.074 18.321 ;
        RECT  1.08 12.633 142.074 12.921 ;
        RECT  1.08 7.233 142.074 7.521 ;
        RECT  1.08 1.833 142.074 2.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 93.249 142.074 93.537 ;
        RECT  1.08 87.849 142.074 88.137 ;
        RECT  1.08 82.449 142.074 82.737 ;
        RECT  1.08 77.049 142.074 77.337 ;
        RECT  1.08 71.649 142.074 71.937 ;
        RECT  1.08 66.249 142.074 66.537 ;
        RECT  1.08 60.849 142.074 61.137 ;
        RECT  1.08 55.449 142.074 55.737 ;
        RECT  1.08 50.049 142.074 50.337 ;
        RECT  1.08 44.649 142.074 44.937 ;
        RECT  1.08 39.249 142.074 39.537 ;
        RECT  1.08 33.849 142.074 34.137 ;
        RECT  1.08 28.449 142.074 28.737 ;
        RECT  1.08 23.049 142.074 23.337 ;
        RECT  1.08 17.649 142.074 17.937 ;
        RECT  1.08 12.249 142.074 12.537 ;
        RECT  1.08 6.849 142.074 7.137 ;
        RECT  1.08 1.449 142.074 1.737 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 143.154 96.12 ;
    LAYER LVTP ;
     RECT  0 0 143.154 96.12 ;
    LAYER RVTN ;
     RECT  0 0 143.154 96.12 ;
    LAYER RVTP ;
     RECT  0 0 143.154 96.12 ;
    LAYER SLVTN ;
     RECT  0 0 143.154 96.12 ;
    LAYER SLVTP ;
     RECT  0 0 143.154 96.12 ;
    LAYER M1 ;
     RECT  0 0 143.154 96.12 ;
    LAYER M2 ;
     RECT  0 0 143.154 96.12 ;
    LAYER M3 ;
     RECT  0 0 143.154 96.12 ;
    LAYER M4 ;
     RECT  0 0 143.154 96.12 ;
    LAYER M5 ;
     RECT  0 0 143.154 96.12 ;
    LAYER M6 ;
     RECT  0 0 143.154 96.12 ;
  END
END tcf_slice
END LIBRARY
