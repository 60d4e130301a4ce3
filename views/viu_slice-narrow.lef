# Generated from the viu_slice narrow layout by flow/scripts/slice_abstract.sh and make handoff. Do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO viu_slice
  FOREIGN viu_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 87.984 BY 89.1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.372 0 42.39 0.2 ;
    END
  END clk
  PIN d_a_ew[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 0 52.344 0.2 ;
    END
  END d_a_ew[0]
  PIN d_a_ew[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.596 0 52.614 0.2 ;
    END
  END d_a_ew[1]
  PIN d_a_func[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.848 0 52.872 0.2 ;
    END
  END d_a_func[0]
  PIN d_a_func[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.136 0 53.154 0.2 ;
    END
  END d_a_func[1]
  PIN d_a_func[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.424 0 53.448 0.2 ;
    END
  END d_a_func[2]
  PIN d_a_func[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.676 0 53.694 0.2 ;
    END
  END d_a_func[3]
  PIN d_a_func[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.952 0 53.976 0.2 ;
    END
  END d_a_func[4]
  PIN d_a_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.216 0 54.234 0.2 ;
    END
  END d_a_mask[0]
  PIN d_a_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.48 0 54.504 0.2 ;
    END
  END d_a_mask[1]
  PIN d_a_mask[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.756 0 54.774 0.2 ;
    END
  END d_a_mask[2]
  PIN d_a_mask[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.008 0 55.032 0.2 ;
    END
  END d_a_mask[3]
  PIN d_a_mask[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.296 0 55.314 0.2 ;
    END
  END d_a_mask[4]
  PIN d_a_mask[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.536 0 55.56 0.2 ;
    END
  END d_a_mask[5]
  PIN d_a_mask[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.836 0 55.854 0.2 ;
    END
  END d_a_mask[6]
  PIN d_a_mask[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.112 0 56.136 0.2 ;
    END
  END d_a_mask[7]
  PIN d_a_sat
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.376 0 56.394 0.2 ;
    END
  END d_a_sat
  PIN d_a_signed
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.64 0 56.664 0.2 ;
    END
  END d_a_signed
  PIN d_a_src1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.916 0 56.934 0.2 ;
    END
  END d_a_src1[0]
  PIN d_a_src1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 0 57.192 0.2 ;
    END
  END d_a_src1[1]
  PIN d_a_src1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.456 0 57.474 0.2 ;
    END
  END d_a_src1[2]
  PIN d_a_src1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.696 0 57.72 0.2 ;
    END
  END d_a_src1[3]
  PIN d_a_src2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.996 0 58.014 0.2 ;
    END
  END d_a_src2[0]
  PIN d_a_src2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.224 0 58.248 0.2 ;
    END
  END d_a_src2[1]
  PIN d_a_src2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  58.536 0 58.554 0.2 ;
    END
  END d_a_src2[2]
  PIN d_a_src2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.8 0 58.824 0.2 ;
    END
  END d_a_src2[3]
  PIN d_a_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.04 0 59.058 0.2 ;
    END
  END d_a_valid
  PIN d_cg_force
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  41.832 0 41.85 0.2 ;
    END
  END d_cg_force
  PIN d_m_acc_loop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.072 0 45.09 0.2 ;
    END
  END d_m_acc_loop
  PIN d_m_acc_sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.312 0 45.336 0.2 ;
    END
  END d_m_acc_sel[0]
  PIN d_m_acc_sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.612 0 45.63 0.2 ;
    END
  END d_m_acc_sel[1]
  PIN d_m_acc_sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.84 0 45.864 0.2 ;
    END
  END d_m_acc_sel[2]
  PIN d_m_acc_sel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.152 0 46.17 0.2 ;
    END
  END d_m_acc_sel[3]
  PIN d_m_kind[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 0 46.44 0.2 ;
    END
  END d_m_kind[0]
  PIN d_m_kind[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.692 0 46.71 0.2 ;
    END
  END d_m_kind[1]
  PIN d_m_kind[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 0 46.968 0.2 ;
    END
  END d_m_kind[2]
  PIN d_m_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.196 0 47.214 0.2 ;
    END
  END d_m_mask[0]
  PIN d_m_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.472 0 47.496 0.2 ;
    END
  END d_m_mask[1]
  PIN d_m_mask[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.736 0 47.754 0.2 ;
    END
  END d_m_mask[2]
  PIN d_m_mask[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48 0 48.024 0.2 ;
    END
  END d_m_mask[3]
  PIN d_m_mask[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.276 0 48.294 0.2 ;
    END
  END d_m_mask[4]
  PIN d_m_mask[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 0 48.6 0.2 ;
    END
  END d_m_mask[5]
  PIN d_m_mask[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.816 0 48.834 0.2 ;
    END
  END d_m_mask[6]
  PIN d_m_mask[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.104 0 49.128 0.2 ;
    END
  END d_m_mask[7]
  PIN d_m_phase
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.356 0 49.374 0.2 ;
    END
  END d_m_phase
  PIN d_m_signed
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.632 0 49.656 0.2 ;
    END
  END d_m_signed
  PIN d_m_src1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.896 0 49.914 0.2 ;
    END
  END d_m_src1[0]
  PIN d_m_src1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.16 0 50.184 0.2 ;
    END
  END d_m_src1[1]
  PIN d_m_src1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.436 0 50.454 0.2 ;
    END
  END d_m_src1[2]
  PIN d_m_src1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.688 0 50.712 0.2 ;
    END
  END d_m_src1[3]
  PIN d_m_src2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.976 0 50.994 0.2 ;
    END
  END d_m_src2[0]
  PIN d_m_src2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 0 51.288 0.2 ;
    END
  END d_m_src2[1]
  PIN d_m_src2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.516 0 51.534 0.2 ;
    END
  END d_m_src2[2]
  PIN d_m_src2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.792 0 51.816 0.2 ;
    END
  END d_m_src2[3]
  PIN d_m_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.056 0 52.074 0.2 ;
    END
  END d_m_valid
  PIN d_rd_en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.308 0 34.326 0.2 ;
    END
  END d_rd_en[0]
  PIN d_rd_en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.56 0 34.584 0.2 ;
    END
  END d_rd_en[1]
  PIN d_rd_en[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.848 0 34.866 0.2 ;
    END
  END d_rd_en[2]
  PIN d_rd_en[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.088 0 35.112 0.2 ;
    END
  END d_rd_en[3]
  PIN d_rd_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.352 0 35.37 0.2 ;
    END
  END d_rd_row[0]
  PIN d_rd_row[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.052 0 38.07 0.2 ;
    END
  END d_rd_row[10]
  PIN d_rd_row[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 0 38.328 0.2 ;
    END
  END d_rd_row[11]
  PIN d_rd_row[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.592 0 38.61 0.2 ;
    END
  END d_rd_row[12]
  PIN d_rd_row[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.88 0 38.904 0.2 ;
    END
  END d_rd_row[13]
  PIN d_rd_row[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.132 0 39.15 0.2 ;
    END
  END d_rd_row[14]
  PIN d_rd_row[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.408 0 39.432 0.2 ;
    END
  END d_rd_row[15]
  PIN d_rd_row[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.672 0 39.69 0.2 ;
    END
  END d_rd_row[16]
  PIN d_rd_row[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.936 0 39.96 0.2 ;
    END
  END d_rd_row[17]
  PIN d_rd_row[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.212 0 40.23 0.2 ;
    END
  END d_rd_row[18]
  PIN d_rd_row[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.464 0 40.488 0.2 ;
    END
  END d_rd_row[19]
  PIN d_rd_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.616 0 35.64 0.2 ;
    END
  END d_rd_row[1]
  PIN d_rd_row[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.752 0 40.77 0.2 ;
    END
  END d_rd_row[20]
  PIN d_rd_row[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.04 0 41.064 0.2 ;
    END
  END d_rd_row[21]
  PIN d_rd_row[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  41.292 0 41.31 0.2 ;
    END
  END d_rd_row[22]
  PIN d_rd_row[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.568 0 41.592 0.2 ;
    END
  END d_rd_row[23]
  PIN d_rd_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.892 0 35.91 0.2 ;
    END
  END d_rd_row[2]
  PIN d_rd_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.192 0 36.216 0.2 ;
    END
  END d_rd_row[3]
  PIN d_rd_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.432 0 36.45 0.2 ;
    END
  END d_rd_row[4]
  PIN d_rd_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 0 36.744 0.2 ;
    END
  END d_rd_row[5]
  PIN d_rd_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.972 0 36.99 0.2 ;
    END
  END d_rd_row[6]
  PIN d_rd_row[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.248 0 37.272 0.2 ;
    END
  END d_rd_row[7]
  PIN d_rd_row[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.512 0 37.53 0.2 ;
    END
  END d_rd_row[8]
  PIN d_rd_row[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.776 0 37.8 0.2 ;
    END
  END d_rd_row[9]
  PIN d_wr_en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.448 0 29.466 0.2 ;
    END
  END d_wr_en[0]
  PIN d_wr_en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.712 0 29.736 0.2 ;
    END
  END d_wr_en[1]
  PIN d_wr_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.988 0 30.006 0.2 ;
    END
  END d_wr_row[0]
  PIN d_wr_row[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.688 0 32.706 0.2 ;
    END
  END d_wr_row[10]
  PIN d_wr_row[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 0 32.952 0.2 ;
    END
  END d_wr_row[11]
  PIN d_wr_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.24 0 30.264 0.2 ;
    END
  END d_wr_row[1]
  PIN d_wr_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.528 0 30.546 0.2 ;
    END
  END d_wr_row[2]
  PIN d_wr_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.768 0 30.792 0.2 ;
    END
  END d_wr_row[3]
  PIN d_wr_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.068 0 31.086 0.2 ;
    END
  END d_wr_row[4]
  PIN d_wr_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.344 0 31.368 0.2 ;
    END
  END d_wr_row[5]
  PIN d_wr_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.608 0 31.626 0.2 ;
    END
  END d_wr_row[6]
  PIN d_wr_row[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.872 0 31.896 0.2 ;
    END
  END d_wr_row[7]
  PIN d_wr_row[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.148 0 32.166 0.2 ;
    END
  END d_wr_row[8]
  PIN d_wr_row[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.4 0 32.424 0.2 ;
    END
  END d_wr_row[9]
  PIN d_wr_src[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.228 0 33.246 0.2 ;
    END
  END d_wr_src[0]
  PIN d_wr_src[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.504 0 33.528 0.2 ;
    END
  END d_wr_src[1]
  PIN d_wr_src[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.768 0 33.786 0.2 ;
    END
  END d_wr_src[2]
  PIN d_wr_src[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.032 0 34.056 0.2 ;
    END
  END d_wr_src[3]
  PIN ld_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  1.98 0 1.998 0.2 ;
    END
  END ld_data[0]
  PIN ld_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  11.16 0 11.178 0.2 ;
    END
  END ld_data[10]
  PIN ld_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.952 0 11.976 0.2 ;
    END
  END ld_data[11]
  PIN ld_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  12.744 0 12.762 0.2 ;
    END
  END ld_data[12]
  PIN ld_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.584 0 13.608 0.2 ;
    END
  END ld_data[13]
  PIN ld_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  14.364 0 14.382 0.2 ;
    END
  END ld_data[14]
  PIN ld_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.168 0 15.192 0.2 ;
    END
  END ld_data[15]
  PIN ld_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  15.984 0 16.002 0.2 ;
    END
  END ld_data[16]
  PIN ld_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 0 16.824 0.2 ;
    END
  END ld_data[17]
  PIN ld_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.604 0 17.622 0.2 ;
    END
  END ld_data[18]
  PIN ld_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.384 0 18.408 0.2 ;
    END
  END ld_data[19]
  PIN ld_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.06 0 3.078 0.2 ;
    END
  END ld_data[1]
  PIN ld_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.224 0 19.242 0.2 ;
    END
  END ld_data[20]
  PIN ld_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 0 20.04 0.2 ;
    END
  END ld_data[21]
  PIN ld_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.844 0 20.862 0.2 ;
    END
  END ld_data[22]
  PIN ld_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.648 0 21.672 0.2 ;
    END
  END ld_data[23]
  PIN ld_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.464 0 22.482 0.2 ;
    END
  END ld_data[24]
  PIN ld_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.232 0 23.256 0.2 ;
    END
  END ld_data[25]
  PIN ld_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  24.048 0 24.066 0.2 ;
    END
  END ld_data[26]
  PIN ld_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.864 0 24.888 0.2 ;
    END
  END ld_data[27]
  PIN ld_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.668 0 25.686 0.2 ;
    END
  END ld_data[28]
  PIN ld_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.496 0 26.52 0.2 ;
    END
  END ld_data[29]
  PIN ld_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  4.14 0 4.158 0.2 ;
    END
  END ld_data[2]
  PIN ld_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.288 0 27.306 0.2 ;
    END
  END ld_data[30]
  PIN ld_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.08 0 28.104 0.2 ;
    END
  END ld_data[31]
  PIN ld_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.328 0 59.352 0.2 ;
    END
  END ld_data[32]
  PIN ld_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.384 0 60.408 0.2 ;
    END
  END ld_data[33]
  PIN ld_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.488 0 61.512 0.2 ;
    END
  END ld_data[34]
  PIN ld_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.544 0 62.568 0.2 ;
    END
  END ld_data[35]
  PIN ld_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.648 0 63.672 0.2 ;
    END
  END ld_data[36]
  PIN ld_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.44 0 64.458 0.2 ;
    END
  END ld_data[37]
  PIN ld_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.232 0 65.256 0.2 ;
    END
  END ld_data[38]
  PIN ld_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.06 0 66.078 0.2 ;
    END
  END ld_data[39]
  PIN ld_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  5.22 0 5.238 0.2 ;
    END
  END ld_data[3]
  PIN ld_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.864 0 66.888 0.2 ;
    END
  END ld_data[40]
  PIN ld_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.68 0 67.698 0.2 ;
    END
  END ld_data[41]
  PIN ld_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.496 0 68.52 0.2 ;
    END
  END ld_data[42]
  PIN ld_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.3 0 69.318 0.2 ;
    END
  END ld_data[43]
  PIN ld_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.08 0 70.104 0.2 ;
    END
  END ld_data[44]
  PIN ld_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  70.884 0 70.902 0.2 ;
    END
  END ld_data[45]
  PIN ld_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.712 0 71.736 0.2 ;
    END
  END ld_data[46]
  PIN ld_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  72.504 0 72.522 0.2 ;
    END
  END ld_data[47]
  PIN ld_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.344 0 73.368 0.2 ;
    END
  END ld_data[48]
  PIN ld_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  74.124 0 74.142 0.2 ;
    END
  END ld_data[49]
  PIN ld_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6.3 0 6.318 0.2 ;
    END
  END ld_data[4]
  PIN ld_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.928 0 74.952 0.2 ;
    END
  END ld_data[50]
  PIN ld_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  75.744 0 75.762 0.2 ;
    END
  END ld_data[51]
  PIN ld_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.56 0 76.584 0.2 ;
    END
  END ld_data[52]
  PIN ld_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  77.364 0 77.382 0.2 ;
    END
  END ld_data[53]
  PIN ld_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.144 0 78.168 0.2 ;
    END
  END ld_data[54]
  PIN ld_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  78.984 0 79.002 0.2 ;
    END
  END ld_data[55]
  PIN ld_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 0 79.8 0.2 ;
    END
  END ld_data[56]
  PIN ld_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  80.604 0 80.622 0.2 ;
    END
  END ld_data[57]
  PIN ld_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.408 0 81.432 0.2 ;
    END
  END ld_data[58]
  PIN ld_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  82.188 0 82.206 0.2 ;
    END
  END ld_data[59]
  PIN ld_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.104 0 7.128 0.2 ;
    END
  END ld_data[5]
  PIN ld_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.992 0 83.016 0.2 ;
    END
  END ld_data[60]
  PIN ld_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  83.808 0 83.826 0.2 ;
    END
  END ld_data[61]
  PIN ld_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 0 84.648 0.2 ;
    END
  END ld_data[62]
  PIN ld_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  85.428 0 85.446 0.2 ;
    END
  END ld_data[63]
  PIN ld_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  7.92 0 7.938 0.2 ;
    END
  END ld_data[6]
  PIN ld_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.736 0 8.76 0.2 ;
    END
  END ld_data[7]
  PIN ld_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  9.54 0 9.558 0.2 ;
    END
  END ld_data[8]
  PIN ld_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.32 0 10.344 0.2 ;
    END
  END ld_data[9]
  PIN ld_push
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.908 0 28.926 0.2 ;
    END
  END ld_push
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.096 0 42.12 0.2 ;
    END
  END rst
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.624 0 42.648 0.2 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.912 0 42.93 0.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.152 0 43.176 0.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.452 0 43.47 0.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 0 43.752 0.2 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.992 0 44.01 0.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.256 0 44.28 0.2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.532 0 44.55 0.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.784 0 44.808 0.2 ;
    END
  END scan_out[3]
  PIN xin_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.256 0 2.28 0.2 ;
    END
  END xin_data[0]
  PIN xin_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.424 0 11.448 0.2 ;
    END
  END xin_data[10]
  PIN xin_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  12.204 0 12.222 0.2 ;
    END
  END xin_data[11]
  PIN xin_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.008 0 13.032 0.2 ;
    END
  END xin_data[12]
  PIN xin_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  13.824 0 13.842 0.2 ;
    END
  END xin_data[13]
  PIN xin_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.64 0 14.664 0.2 ;
    END
  END xin_data[14]
  PIN xin_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  15.444 0 15.462 0.2 ;
    END
  END xin_data[15]
  PIN xin_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.272 0 16.296 0.2 ;
    END
  END xin_data[16]
  PIN xin_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.064 0 17.082 0.2 ;
    END
  END xin_data[17]
  PIN xin_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.856 0 17.88 0.2 ;
    END
  END xin_data[18]
  PIN xin_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.684 0 18.702 0.2 ;
    END
  END xin_data[19]
  PIN xin_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.312 0 3.336 0.2 ;
    END
  END xin_data[1]
  PIN xin_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.488 0 19.512 0.2 ;
    END
  END xin_data[20]
  PIN xin_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.304 0 20.322 0.2 ;
    END
  END xin_data[21]
  PIN xin_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 0 21.144 0.2 ;
    END
  END xin_data[22]
  PIN xin_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.924 0 21.942 0.2 ;
    END
  END xin_data[23]
  PIN xin_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.704 0 22.728 0.2 ;
    END
  END xin_data[24]
  PIN xin_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.508 0 23.526 0.2 ;
    END
  END xin_data[25]
  PIN xin_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.336 0 24.36 0.2 ;
    END
  END xin_data[26]
  PIN xin_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.128 0 25.146 0.2 ;
    END
  END xin_data[27]
  PIN xin_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.968 0 25.992 0.2 ;
    END
  END xin_data[28]
  PIN xin_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.748 0 26.766 0.2 ;
    END
  END xin_data[29]
  PIN xin_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.416 0 4.44 0.2 ;
    END
  END xin_data[2]
  PIN xin_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.552 0 27.576 0.2 ;
    END
  END xin_data[30]
  PIN xin_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.368 0 28.386 0.2 ;
    END
  END xin_data[31]
  PIN xin_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.58 0 59.598 0.2 ;
    END
  END xin_data[32]
  PIN xin_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.66 0 60.678 0.2 ;
    END
  END xin_data[33]
  PIN xin_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.74 0 61.758 0.2 ;
    END
  END xin_data[34]
  PIN xin_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.82 0 62.838 0.2 ;
    END
  END xin_data[35]
  PIN xin_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.9 0 63.918 0.2 ;
    END
  END xin_data[36]
  PIN xin_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.704 0 64.728 0.2 ;
    END
  END xin_data[37]
  PIN xin_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.52 0 65.538 0.2 ;
    END
  END xin_data[38]
  PIN xin_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.336 0 66.36 0.2 ;
    END
  END xin_data[39]
  PIN xin_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.472 0 5.496 0.2 ;
    END
  END xin_data[3]
  PIN xin_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.14 0 67.158 0.2 ;
    END
  END xin_data[40]
  PIN xin_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.92 0 67.944 0.2 ;
    END
  END xin_data[41]
  PIN xin_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.76 0 68.778 0.2 ;
    END
  END xin_data[42]
  PIN xin_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 0 69.576 0.2 ;
    END
  END xin_data[43]
  PIN xin_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  70.38 0 70.398 0.2 ;
    END
  END xin_data[44]
  PIN xin_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.184 0 71.208 0.2 ;
    END
  END xin_data[45]
  PIN xin_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  71.964 0 71.982 0.2 ;
    END
  END xin_data[46]
  PIN xin_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.768 0 72.792 0.2 ;
    END
  END xin_data[47]
  PIN xin_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  73.584 0 73.602 0.2 ;
    END
  END xin_data[48]
  PIN xin_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.4 0 74.424 0.2 ;
    END
  END xin_data[49]
  PIN xin_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.576 0 6.6 0.2 ;
    END
  END xin_data[4]
  PIN xin_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  75.204 0 75.222 0.2 ;
    END
  END xin_data[50]
  PIN xin_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.032 0 76.056 0.2 ;
    END
  END xin_data[51]
  PIN xin_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  76.824 0 76.842 0.2 ;
    END
  END xin_data[52]
  PIN xin_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.616 0 77.64 0.2 ;
    END
  END xin_data[53]
  PIN xin_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  78.444 0 78.462 0.2 ;
    END
  END xin_data[54]
  PIN xin_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.248 0 79.272 0.2 ;
    END
  END xin_data[55]
  PIN xin_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  80.064 0 80.082 0.2 ;
    END
  END xin_data[56]
  PIN xin_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.88 0 80.904 0.2 ;
    END
  END xin_data[57]
  PIN xin_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  81.684 0 81.702 0.2 ;
    END
  END xin_data[58]
  PIN xin_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 0 82.488 0.2 ;
    END
  END xin_data[59]
  PIN xin_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  7.38 0 7.398 0.2 ;
    END
  END xin_data[5]
  PIN xin_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  83.268 0 83.286 0.2 ;
    END
  END xin_data[60]
  PIN xin_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 0 84.12 0.2 ;
    END
  END xin_data[61]
  PIN xin_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  84.888 0 84.906 0.2 ;
    END
  END xin_data[62]
  PIN xin_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.68 0 85.704 0.2 ;
    END
  END xin_data[63]
  PIN xin_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.16 0 8.184 0.2 ;
    END
  END xin_data[6]
  PIN xin_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  9 0 9.018 0.2 ;
    END
  END xin_data[7]
  PIN xin_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.792 0 9.816 0.2 ;
    END
  END xin_data[8]
  PIN xin_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  10.62 0 10.638 0.2 ;
    END
  END xin_data[9]
  PIN xin_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 0 29.208 0.2 ;
    END
  END xin_valid
  PIN xout_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.52 0 2.538 0.2 ;
    END
  END xout_data[0]
  PIN xout_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  11.664 0 11.682 0.2 ;
    END
  END xout_data[10]
  PIN xout_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.48 0 12.504 0.2 ;
    END
  END xout_data[11]
  PIN xout_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  13.284 0 13.302 0.2 ;
    END
  END xout_data[12]
  PIN xout_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.112 0 14.136 0.2 ;
    END
  END xout_data[13]
  PIN xout_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  14.904 0 14.922 0.2 ;
    END
  END xout_data[14]
  PIN xout_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.696 0 15.72 0.2 ;
    END
  END xout_data[15]
  PIN xout_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  16.524 0 16.542 0.2 ;
    END
  END xout_data[16]
  PIN xout_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.328 0 17.352 0.2 ;
    END
  END xout_data[17]
  PIN xout_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.144 0 18.162 0.2 ;
    END
  END xout_data[18]
  PIN xout_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.96 0 18.984 0.2 ;
    END
  END xout_data[19]
  PIN xout_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.6 0 3.618 0.2 ;
    END
  END xout_data[1]
  PIN xout_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.764 0 19.782 0.2 ;
    END
  END xout_data[20]
  PIN xout_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.544 0 20.568 0.2 ;
    END
  END xout_data[21]
  PIN xout_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.384 0 21.402 0.2 ;
    END
  END xout_data[22]
  PIN xout_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.176 0 22.2 0.2 ;
    END
  END xout_data[23]
  PIN xout_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.004 0 23.022 0.2 ;
    END
  END xout_data[24]
  PIN xout_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.808 0 23.832 0.2 ;
    END
  END xout_data[25]
  PIN xout_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  24.588 0 24.606 0.2 ;
    END
  END xout_data[26]
  PIN xout_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.392 0 25.416 0.2 ;
    END
  END xout_data[27]
  PIN xout_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.208 0 26.226 0.2 ;
    END
  END xout_data[28]
  PIN xout_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 0 27.048 0.2 ;
    END
  END xout_data[29]
  PIN xout_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  4.68 0 4.698 0.2 ;
    END
  END xout_data[2]
  PIN xout_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.828 0 27.846 0.2 ;
    END
  END xout_data[30]
  PIN xout_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.656 0 28.68 0.2 ;
    END
  END xout_data[31]
  PIN xout_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 0 59.88 0.2 ;
    END
  END xout_data[32]
  PIN xout_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.96 0 60.984 0.2 ;
    END
  END xout_data[33]
  PIN xout_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.016 0 62.04 0.2 ;
    END
  END xout_data[34]
  PIN xout_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 0 63.096 0.2 ;
    END
  END xout_data[35]
  PIN xout_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.176 0 64.2 0.2 ;
    END
  END xout_data[36]
  PIN xout_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.98 0 64.998 0.2 ;
    END
  END xout_data[37]
  PIN xout_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.76 0 65.784 0.2 ;
    END
  END xout_data[38]
  PIN xout_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.6 0 66.618 0.2 ;
    END
  END xout_data[39]
  PIN xout_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  5.76 0 5.778 0.2 ;
    END
  END xout_data[3]
  PIN xout_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.392 0 67.416 0.2 ;
    END
  END xout_data[40]
  PIN xout_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.22 0 68.238 0.2 ;
    END
  END xout_data[41]
  PIN xout_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.024 0 69.048 0.2 ;
    END
  END xout_data[42]
  PIN xout_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.84 0 69.858 0.2 ;
    END
  END xout_data[43]
  PIN xout_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.608 0 70.632 0.2 ;
    END
  END xout_data[44]
  PIN xout_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  71.424 0 71.442 0.2 ;
    END
  END xout_data[45]
  PIN xout_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.24 0 72.264 0.2 ;
    END
  END xout_data[46]
  PIN xout_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  73.044 0 73.062 0.2 ;
    END
  END xout_data[47]
  PIN xout_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.872 0 73.896 0.2 ;
    END
  END xout_data[48]
  PIN xout_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  74.664 0 74.682 0.2 ;
    END
  END xout_data[49]
  PIN xout_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6.84 0 6.858 0.2 ;
    END
  END xout_data[4]
  PIN xout_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.456 0 75.48 0.2 ;
    END
  END xout_data[50]
  PIN xout_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  76.284 0 76.302 0.2 ;
    END
  END xout_data[51]
  PIN xout_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.088 0 77.112 0.2 ;
    END
  END xout_data[52]
  PIN xout_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  77.904 0 77.922 0.2 ;
    END
  END xout_data[53]
  PIN xout_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 0 78.744 0.2 ;
    END
  END xout_data[54]
  PIN xout_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  79.524 0 79.542 0.2 ;
    END
  END xout_data[55]
  PIN xout_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.304 0 80.328 0.2 ;
    END
  END xout_data[56]
  PIN xout_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  81.144 0 81.162 0.2 ;
    END
  END xout_data[57]
  PIN xout_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.936 0 81.96 0.2 ;
    END
  END xout_data[58]
  PIN xout_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  82.728 0 82.746 0.2 ;
    END
  END xout_data[59]
  PIN xout_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.632 0 7.656 0.2 ;
    END
  END xout_data[5]
  PIN xout_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.568 0 83.592 0.2 ;
    END
  END xout_data[60]
  PIN xout_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  84.348 0 84.366 0.2 ;
    END
  END xout_data[61]
  PIN xout_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 0 85.176 0.2 ;
    END
  END xout_data[62]
  PIN xout_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  85.968 0 85.986 0.2 ;
    END
  END xout_data[63]
  PIN xout_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  8.46 0 8.478 0.2 ;
    END
  END xout_data[6]
  PIN xout_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.264 0 9.288 0.2 ;
    END
  END xout_data[7]
  PIN xout_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  10.08 0 10.098 0.2 ;
    END
  END xout_data[8]
  PIN xout_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.848 0 10.872 0.2 ;
    END
  END xout_data[9]
  PIN xout_index[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.784 0 2.808 0.2 ;
    END
  END xout_index[0]
  PIN xout_index[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.888 0 3.912 0.2 ;
    END
  END xout_index[1]
  PIN xout_index[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.944 0 4.968 0.2 ;
    END
  END xout_index[2]
  PIN xout_index[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 0 6.072 0.2 ;
    END
  END xout_index[3]
  PIN xout_index[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.12 0 60.138 0.2 ;
    END
  END xout_index[4]
  PIN xout_index[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.2 0 61.218 0.2 ;
    END
  END xout_index[5]
  PIN xout_index[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.28 0 62.298 0.2 ;
    END
  END xout_index[6]
  PIN xout_index[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.36 0 63.378 0.2 ;
    END
  END xout_index[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 87.309 87.426 87.597 ;
        RECT  0.54 81.909 87.426 82.197 ;
        RECT  0.54 76.509 87.426 76.797 ;
        RECT  0.54 71.109 87.426 71.397 ;
        RECT  0.54 65.709 87.426 65.997 ;
        RECT  0.54 60.309 87.426 60.597 ;
        RECT  0.54 54.909 87.426 55.197 ;
        RECT  0.54 49.509 87.426 49.797 ;
        RECT  0.54 44.109 87.426 44.397 ;
        RECT  0.54 38.709 87.426 38.997 ;
        RECT  0.54 33.309 87.426 33.597 ;
        RECT  0.54 27.909 87.426 28.197 ;
        RECT  0.54 22.509 87.426 22.797 ;
        RECT  0.54 17.109 87.426 17.397 ;
        RECT  0.54 11.709 87.426 11.997 ;
        RECT  0.54 6.309 87.426 6.597 ;
        RECT  0.54 0.909 87.426 1.197 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 87.693 87.426 87.981 ;
        RECT  0.54 82.293 87.426 82.581 ;
        RECT  0.54 76.893 87.426 77.181 ;
        RECT  0.54 71.493 87.426 71.781 ;
        RECT  0.54 66.093 87.426 66.381 ;
        RECT  0.54 60.693 87.426 60.981 ;
        RECT  0.54 55.293 87.426 55.581 ;
        RECT  0.54 49.893 87.426 50.181 ;
        RECT  0.54 44.493 87.426 44.781 ;
        RECT  0.54 39.093 87.426 39.381 ;
        RECT  0.54 33.693 87.426 33.981 ;
        RECT  0.54 28.293 87.426 28.581 ;
        RECT  0.54 22.893 87.426 23.181 ;
        RECT  0.54 17.493 87.426 17.781 ;
        RECT  0.54 12.093 87.426 12.381 ;
        RECT  0.54 6.693 87.426 6.981 ;
        RECT  0.54 1.293 87.426 1.581 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER LVTP ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER SLVTN ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER SLVTP ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER M1 ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER M2 ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER M3 ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER M4 ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER M5 ;
     RECT  0.54 0 87.426 88.583 ;
    LAYER M6 ;
     RECT  0.54 0 87.426 88.583 ;
  END
END viu_slice
END LIBRARY
