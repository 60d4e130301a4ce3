# Generated from the viu_slice base layout by flow/scripts/slice_abstract.sh and make handoff. Do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO viu_slice
  FOREIGN viu_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 94.608 BY 89.1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.54 0 45.558 0.2 ;
    END
  END clk
  PIN d_a_ew[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 0 56.328 0.2 ;
    END
  END d_a_ew[0]
  PIN d_a_ew[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.592 0 56.61 0.2 ;
    END
  END d_a_ew[1]
  PIN d_a_func[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 0 56.904 0.2 ;
    END
  END d_a_func[0]
  PIN d_a_func[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.168 0 57.186 0.2 ;
    END
  END d_a_func[1]
  PIN d_a_func[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.456 0 57.48 0.2 ;
    END
  END d_a_func[2]
  PIN d_a_func[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.744 0 57.762 0.2 ;
    END
  END d_a_func[3]
  PIN d_a_func[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.032 0 58.056 0.2 ;
    END
  END d_a_func[4]
  PIN d_a_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  58.32 0 58.338 0.2 ;
    END
  END d_a_mask[0]
  PIN d_a_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.608 0 58.632 0.2 ;
    END
  END d_a_mask[1]
  PIN d_a_mask[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  58.896 0 58.914 0.2 ;
    END
  END d_a_mask[2]
  PIN d_a_mask[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.184 0 59.208 0.2 ;
    END
  END d_a_mask[3]
  PIN d_a_mask[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.508 0 59.526 0.2 ;
    END
  END d_a_mask[4]
  PIN d_a_mask[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.76 0 59.784 0.2 ;
    END
  END d_a_mask[5]
  PIN d_a_mask[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.084 0 60.102 0.2 ;
    END
  END d_a_mask[6]
  PIN d_a_mask[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.336 0 60.36 0.2 ;
    END
  END d_a_mask[7]
  PIN d_a_sat
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.66 0 60.678 0.2 ;
    END
  END d_a_sat
  PIN d_a_signed
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.96 0 60.984 0.2 ;
    END
  END d_a_signed
  PIN d_a_src1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.236 0 61.254 0.2 ;
    END
  END d_a_src1[0]
  PIN d_a_src1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.536 0 61.56 0.2 ;
    END
  END d_a_src1[1]
  PIN d_a_src1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.812 0 61.83 0.2 ;
    END
  END d_a_src1[2]
  PIN d_a_src1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 0 62.136 0.2 ;
    END
  END d_a_src1[3]
  PIN d_a_src2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.388 0 62.406 0.2 ;
    END
  END d_a_src2[0]
  PIN d_a_src2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.688 0 62.712 0.2 ;
    END
  END d_a_src2[1]
  PIN d_a_src2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.964 0 62.982 0.2 ;
    END
  END d_a_src2[2]
  PIN d_a_src2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.264 0 63.288 0.2 ;
    END
  END d_a_src2[3]
  PIN d_a_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.54 0 63.558 0.2 ;
    END
  END d_a_valid
  PIN d_cg_force
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.964 0 44.982 0.2 ;
    END
  END d_cg_force
  PIN d_m_acc_loop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.456 0 48.474 0.2 ;
    END
  END d_m_acc_loop
  PIN d_m_acc_sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 0 48.744 0.2 ;
    END
  END d_m_acc_sel[0]
  PIN d_m_acc_sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.032 0 49.05 0.2 ;
    END
  END d_m_acc_sel[1]
  PIN d_m_acc_sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.344 0 49.368 0.2 ;
    END
  END d_m_acc_sel[2]
  PIN d_m_acc_sel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.608 0 49.626 0.2 ;
    END
  END d_m_acc_sel[3]
  PIN d_m_kind[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 0 49.944 0.2 ;
    END
  END d_m_kind[0]
  PIN d_m_kind[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.184 0 50.202 0.2 ;
    END
  END d_m_kind[1]
  PIN d_m_kind[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 0 50.52 0.2 ;
    END
  END d_m_kind[2]
  PIN d_m_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.796 0 50.814 0.2 ;
    END
  END d_m_mask[0]
  PIN d_m_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.072 0 51.096 0.2 ;
    END
  END d_m_mask[1]
  PIN d_m_mask[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.372 0 51.39 0.2 ;
    END
  END d_m_mask[2]
  PIN d_m_mask[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.648 0 51.672 0.2 ;
    END
  END d_m_mask[3]
  PIN d_m_mask[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.948 0 51.966 0.2 ;
    END
  END d_m_mask[4]
  PIN d_m_mask[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.224 0 52.248 0.2 ;
    END
  END d_m_mask[5]
  PIN d_m_mask[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.524 0 52.542 0.2 ;
    END
  END d_m_mask[6]
  PIN d_m_mask[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 0 52.824 0.2 ;
    END
  END d_m_mask[7]
  PIN d_m_phase
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.1 0 53.118 0.2 ;
    END
  END d_m_phase
  PIN d_m_signed
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.376 0 53.4 0.2 ;
    END
  END d_m_signed
  PIN d_m_src1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.676 0 53.694 0.2 ;
    END
  END d_m_src1[0]
  PIN d_m_src1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.952 0 53.976 0.2 ;
    END
  END d_m_src1[1]
  PIN d_m_src1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.252 0 54.27 0.2 ;
    END
  END d_m_src1[2]
  PIN d_m_src1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.528 0 54.552 0.2 ;
    END
  END d_m_src1[3]
  PIN d_m_src2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.828 0 54.846 0.2 ;
    END
  END d_m_src2[0]
  PIN d_m_src2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.152 0 55.176 0.2 ;
    END
  END d_m_src2[1]
  PIN d_m_src2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.44 0 55.458 0.2 ;
    END
  END d_m_src2[2]
  PIN d_m_src2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.728 0 55.752 0.2 ;
    END
  END d_m_src2[3]
  PIN d_m_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.016 0 56.034 0.2 ;
    END
  END d_m_valid
  PIN d_rd_en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.828 0 36.846 0.2 ;
    END
  END d_rd_en[0]
  PIN d_rd_en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.104 0 37.128 0.2 ;
    END
  END d_rd_en[1]
  PIN d_rd_en[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.404 0 37.422 0.2 ;
    END
  END d_rd_en[2]
  PIN d_rd_en[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.728 0 37.752 0.2 ;
    END
  END d_rd_en[3]
  PIN d_rd_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.016 0 38.034 0.2 ;
    END
  END d_rd_row[0]
  PIN d_rd_row[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.896 0 40.914 0.2 ;
    END
  END d_rd_row[10]
  PIN d_rd_row[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.184 0 41.208 0.2 ;
    END
  END d_rd_row[11]
  PIN d_rd_row[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  41.472 0 41.49 0.2 ;
    END
  END d_rd_row[12]
  PIN d_rd_row[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.76 0 41.784 0.2 ;
    END
  END d_rd_row[13]
  PIN d_rd_row[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.084 0 42.102 0.2 ;
    END
  END d_rd_row[14]
  PIN d_rd_row[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.336 0 42.36 0.2 ;
    END
  END d_rd_row[15]
  PIN d_rd_row[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.66 0 42.678 0.2 ;
    END
  END d_rd_row[16]
  PIN d_rd_row[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.912 0 42.936 0.2 ;
    END
  END d_rd_row[17]
  PIN d_rd_row[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.236 0 43.254 0.2 ;
    END
  END d_rd_row[18]
  PIN d_rd_row[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 0 43.56 0.2 ;
    END
  END d_rd_row[19]
  PIN d_rd_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 0 38.328 0.2 ;
    END
  END d_rd_row[1]
  PIN d_rd_row[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.812 0 43.83 0.2 ;
    END
  END d_rd_row[20]
  PIN d_rd_row[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.112 0 44.136 0.2 ;
    END
  END d_rd_row[21]
  PIN d_rd_row[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.388 0 44.406 0.2 ;
    END
  END d_rd_row[22]
  PIN d_rd_row[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.688 0 44.712 0.2 ;
    END
  END d_rd_row[23]
  PIN d_rd_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.592 0 38.61 0.2 ;
    END
  END d_rd_row[2]
  PIN d_rd_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.88 0 38.904 0.2 ;
    END
  END d_rd_row[3]
  PIN d_rd_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.168 0 39.186 0.2 ;
    END
  END d_rd_row[4]
  PIN d_rd_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.456 0 39.48 0.2 ;
    END
  END d_rd_row[5]
  PIN d_rd_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.744 0 39.762 0.2 ;
    END
  END d_rd_row[6]
  PIN d_rd_row[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 0 40.056 0.2 ;
    END
  END d_rd_row[7]
  PIN d_rd_row[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.32 0 40.338 0.2 ;
    END
  END d_rd_row[8]
  PIN d_rd_row[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.608 0 40.632 0.2 ;
    END
  END d_rd_row[9]
  PIN d_wr_en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.608 0 31.626 0.2 ;
    END
  END d_wr_en[0]
  PIN d_wr_en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.92 0 31.944 0.2 ;
    END
  END d_wr_en[1]
  PIN d_wr_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.184 0 32.202 0.2 ;
    END
  END d_wr_row[0]
  PIN d_wr_row[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.1 0 35.118 0.2 ;
    END
  END d_wr_row[10]
  PIN d_wr_row[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.376 0 35.4 0.2 ;
    END
  END d_wr_row[11]
  PIN d_wr_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.496 0 32.52 0.2 ;
    END
  END d_wr_row[1]
  PIN d_wr_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.76 0 32.778 0.2 ;
    END
  END d_wr_row[2]
  PIN d_wr_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.072 0 33.096 0.2 ;
    END
  END d_wr_row[3]
  PIN d_wr_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.372 0 33.39 0.2 ;
    END
  END d_wr_row[4]
  PIN d_wr_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 0 33.672 0.2 ;
    END
  END d_wr_row[5]
  PIN d_wr_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.948 0 33.966 0.2 ;
    END
  END d_wr_row[6]
  PIN d_wr_row[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.224 0 34.248 0.2 ;
    END
  END d_wr_row[7]
  PIN d_wr_row[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.524 0 34.542 0.2 ;
    END
  END d_wr_row[8]
  PIN d_wr_row[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.8 0 34.824 0.2 ;
    END
  END d_wr_row[9]
  PIN d_wr_src[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.676 0 35.694 0.2 ;
    END
  END d_wr_src[0]
  PIN d_wr_src[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.952 0 35.976 0.2 ;
    END
  END d_wr_src[1]
  PIN d_wr_src[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.252 0 36.27 0.2 ;
    END
  END d_wr_src[2]
  PIN d_wr_src[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.528 0 36.552 0.2 ;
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
        RECT  11.88 0 11.898 0.2 ;
    END
  END ld_data[10]
  PIN ld_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.72 0 12.744 0.2 ;
    END
  END ld_data[11]
  PIN ld_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  13.608 0 13.626 0.2 ;
    END
  END ld_data[12]
  PIN ld_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.496 0 14.52 0.2 ;
    END
  END ld_data[13]
  PIN ld_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  15.336 0 15.354 0.2 ;
    END
  END ld_data[14]
  PIN ld_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.224 0 16.248 0.2 ;
    END
  END ld_data[15]
  PIN ld_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.1 0 17.118 0.2 ;
    END
  END ld_data[16]
  PIN ld_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 0 17.976 0.2 ;
    END
  END ld_data[17]
  PIN ld_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.828 0 18.846 0.2 ;
    END
  END ld_data[18]
  PIN ld_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 0 19.704 0.2 ;
    END
  END ld_data[19]
  PIN ld_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.168 0 3.186 0.2 ;
    END
  END ld_data[1]
  PIN ld_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  20.592 0 20.61 0.2 ;
    END
  END ld_data[20]
  PIN ld_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.456 0 21.48 0.2 ;
    END
  END ld_data[21]
  PIN ld_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.32 0 22.338 0.2 ;
    END
  END ld_data[22]
  PIN ld_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.184 0 23.208 0.2 ;
    END
  END ld_data[23]
  PIN ld_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  24.048 0 24.066 0.2 ;
    END
  END ld_data[24]
  PIN ld_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.912 0 24.936 0.2 ;
    END
  END ld_data[25]
  PIN ld_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.812 0 25.83 0.2 ;
    END
  END ld_data[26]
  PIN ld_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.688 0 26.712 0.2 ;
    END
  END ld_data[27]
  PIN ld_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.54 0 27.558 0.2 ;
    END
  END ld_data[28]
  PIN ld_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 0 28.44 0.2 ;
    END
  END ld_data[29]
  PIN ld_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  4.32 0 4.338 0.2 ;
    END
  END ld_data[2]
  PIN ld_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.304 0 29.322 0.2 ;
    END
  END ld_data[30]
  PIN ld_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.144 0 30.168 0.2 ;
    END
  END ld_data[31]
  PIN ld_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.84 0 63.864 0.2 ;
    END
  END ld_data[32]
  PIN ld_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.992 0 65.016 0.2 ;
    END
  END ld_data[33]
  PIN ld_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.192 0 66.216 0.2 ;
    END
  END ld_data[34]
  PIN ld_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.344 0 67.368 0.2 ;
    END
  END ld_data[35]
  PIN ld_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.496 0 68.52 0.2 ;
    END
  END ld_data[36]
  PIN ld_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.372 0 69.39 0.2 ;
    END
  END ld_data[37]
  PIN ld_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.224 0 70.248 0.2 ;
    END
  END ld_data[38]
  PIN ld_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  71.1 0 71.118 0.2 ;
    END
  END ld_data[39]
  PIN ld_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  5.472 0 5.49 0.2 ;
    END
  END ld_data[3]
  PIN ld_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72 0 72.024 0.2 ;
    END
  END ld_data[40]
  PIN ld_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  72.864 0 72.882 0.2 ;
    END
  END ld_data[41]
  PIN ld_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.728 0 73.752 0.2 ;
    END
  END ld_data[42]
  PIN ld_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  74.592 0 74.61 0.2 ;
    END
  END ld_data[43]
  PIN ld_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.456 0 75.48 0.2 ;
    END
  END ld_data[44]
  PIN ld_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  76.32 0 76.338 0.2 ;
    END
  END ld_data[45]
  PIN ld_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.184 0 77.208 0.2 ;
    END
  END ld_data[46]
  PIN ld_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  78.084 0 78.102 0.2 ;
    END
  END ld_data[47]
  PIN ld_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.96 0 78.984 0.2 ;
    END
  END ld_data[48]
  PIN ld_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  79.812 0 79.83 0.2 ;
    END
  END ld_data[49]
  PIN ld_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6.624 0 6.642 0.2 ;
    END
  END ld_data[4]
  PIN ld_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.688 0 80.712 0.2 ;
    END
  END ld_data[50]
  PIN ld_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  81.576 0 81.594 0.2 ;
    END
  END ld_data[51]
  PIN ld_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.416 0 82.44 0.2 ;
    END
  END ld_data[52]
  PIN ld_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  83.304 0 83.322 0.2 ;
    END
  END ld_data[53]
  PIN ld_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 0 84.216 0.2 ;
    END
  END ld_data[54]
  PIN ld_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  85.032 0 85.05 0.2 ;
    END
  END ld_data[55]
  PIN ld_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 0 85.944 0.2 ;
    END
  END ld_data[56]
  PIN ld_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.796 0 86.814 0.2 ;
    END
  END ld_data[57]
  PIN ld_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.648 0 87.672 0.2 ;
    END
  END ld_data[58]
  PIN ld_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  88.524 0 88.542 0.2 ;
    END
  END ld_data[59]
  PIN ld_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.488 0 7.512 0.2 ;
    END
  END ld_data[5]
  PIN ld_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 0 89.448 0.2 ;
    END
  END ld_data[60]
  PIN ld_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  90.288 0 90.306 0.2 ;
    END
  END ld_data[61]
  PIN ld_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 0 91.176 0.2 ;
    END
  END ld_data[62]
  PIN ld_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  92.016 0 92.034 0.2 ;
    END
  END ld_data[63]
  PIN ld_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  8.388 0 8.406 0.2 ;
    END
  END ld_data[6]
  PIN ld_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.264 0 9.288 0.2 ;
    END
  END ld_data[7]
  PIN ld_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  10.116 0 10.134 0.2 ;
    END
  END ld_data[8]
  PIN ld_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.992 0 11.016 0.2 ;
    END
  END ld_data[9]
  PIN ld_push
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.032 0 31.05 0.2 ;
    END
  END ld_push
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.264 0 45.288 0.2 ;
    END
  END rst
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.84 0 45.864 0.2 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.116 0 46.134 0.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 0 46.44 0.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.728 0 46.746 0.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.992 0 47.016 0.2 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.304 0 47.322 0.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.568 0 47.592 0.2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.88 0 47.898 0.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.144 0 48.168 0.2 ;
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
        RECT  12.144 0 12.168 0.2 ;
    END
  END xin_data[10]
  PIN xin_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  13.032 0 13.05 0.2 ;
    END
  END xin_data[11]
  PIN xin_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.872 0 13.896 0.2 ;
    END
  END xin_data[12]
  PIN xin_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  14.76 0 14.778 0.2 ;
    END
  END xin_data[13]
  PIN xin_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.648 0 15.672 0.2 ;
    END
  END xin_data[14]
  PIN xin_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  16.524 0 16.542 0.2 ;
    END
  END xin_data[15]
  PIN xin_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.376 0 17.4 0.2 ;
    END
  END xin_data[16]
  PIN xin_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  18.252 0 18.27 0.2 ;
    END
  END xin_data[17]
  PIN xin_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.104 0 19.128 0.2 ;
    END
  END xin_data[18]
  PIN xin_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.98 0 19.998 0.2 ;
    END
  END xin_data[19]
  PIN xin_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.456 0 3.48 0.2 ;
    END
  END xin_data[1]
  PIN xin_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.88 0 20.904 0.2 ;
    END
  END xin_data[20]
  PIN xin_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.744 0 21.762 0.2 ;
    END
  END xin_data[21]
  PIN xin_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.608 0 22.632 0.2 ;
    END
  END xin_data[22]
  PIN xin_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.472 0 23.49 0.2 ;
    END
  END xin_data[23]
  PIN xin_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.336 0 24.36 0.2 ;
    END
  END xin_data[24]
  PIN xin_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.236 0 25.254 0.2 ;
    END
  END xin_data[25]
  PIN xin_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.112 0 26.136 0.2 ;
    END
  END xin_data[26]
  PIN xin_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.964 0 26.982 0.2 ;
    END
  END xin_data[27]
  PIN xin_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.84 0 27.864 0.2 ;
    END
  END xin_data[28]
  PIN xin_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.692 0 28.71 0.2 ;
    END
  END xin_data[29]
  PIN xin_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.608 0 4.632 0.2 ;
    END
  END xin_data[2]
  PIN xin_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 0 29.592 0.2 ;
    END
  END xin_data[30]
  PIN xin_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.456 0 30.474 0.2 ;
    END
  END xin_data[31]
  PIN xin_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.152 0 64.17 0.2 ;
    END
  END xin_data[32]
  PIN xin_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.304 0 65.322 0.2 ;
    END
  END xin_data[33]
  PIN xin_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.456 0 66.474 0.2 ;
    END
  END xin_data[34]
  PIN xin_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.608 0 67.626 0.2 ;
    END
  END xin_data[35]
  PIN xin_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.796 0 68.814 0.2 ;
    END
  END xin_data[36]
  PIN xin_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.648 0 69.672 0.2 ;
    END
  END xin_data[37]
  PIN xin_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  70.524 0 70.542 0.2 ;
    END
  END xin_data[38]
  PIN xin_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.376 0 71.4 0.2 ;
    END
  END xin_data[39]
  PIN xin_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.76 0 5.784 0.2 ;
    END
  END xin_data[3]
  PIN xin_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  72.252 0 72.27 0.2 ;
    END
  END xin_data[40]
  PIN xin_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.152 0 73.176 0.2 ;
    END
  END xin_data[41]
  PIN xin_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  74.016 0 74.034 0.2 ;
    END
  END xin_data[42]
  PIN xin_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.88 0 74.904 0.2 ;
    END
  END xin_data[43]
  PIN xin_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  75.744 0 75.762 0.2 ;
    END
  END xin_data[44]
  PIN xin_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.608 0 76.632 0.2 ;
    END
  END xin_data[45]
  PIN xin_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  77.508 0 77.526 0.2 ;
    END
  END xin_data[46]
  PIN xin_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.384 0 78.408 0.2 ;
    END
  END xin_data[47]
  PIN xin_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  79.236 0 79.254 0.2 ;
    END
  END xin_data[48]
  PIN xin_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.112 0 80.136 0.2 ;
    END
  END xin_data[49]
  PIN xin_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.912 0 6.936 0.2 ;
    END
  END xin_data[4]
  PIN xin_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  81 0 81.018 0.2 ;
    END
  END xin_data[50]
  PIN xin_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.84 0 81.864 0.2 ;
    END
  END xin_data[51]
  PIN xin_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  82.728 0 82.746 0.2 ;
    END
  END xin_data[52]
  PIN xin_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 0 83.64 0.2 ;
    END
  END xin_data[53]
  PIN xin_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  84.456 0 84.474 0.2 ;
    END
  END xin_data[54]
  PIN xin_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 0 85.368 0.2 ;
    END
  END xin_data[55]
  PIN xin_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  86.22 0 86.238 0.2 ;
    END
  END xin_data[56]
  PIN xin_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 0 87.096 0.2 ;
    END
  END xin_data[57]
  PIN xin_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  87.948 0 87.966 0.2 ;
    END
  END xin_data[58]
  PIN xin_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.8 0 88.824 0.2 ;
    END
  END xin_data[59]
  PIN xin_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  7.812 0 7.83 0.2 ;
    END
  END xin_data[5]
  PIN xin_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  89.712 0 89.73 0.2 ;
    END
  END xin_data[60]
  PIN xin_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 0 90.6 0.2 ;
    END
  END xin_data[61]
  PIN xin_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  91.44 0 91.458 0.2 ;
    END
  END xin_data[62]
  PIN xin_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.304 0 92.328 0.2 ;
    END
  END xin_data[63]
  PIN xin_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.688 0 8.712 0.2 ;
    END
  END xin_data[6]
  PIN xin_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  9.54 0 9.558 0.2 ;
    END
  END xin_data[7]
  PIN xin_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.416 0 10.44 0.2 ;
    END
  END xin_data[8]
  PIN xin_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  11.268 0 11.286 0.2 ;
    END
  END xin_data[9]
  PIN xin_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.296 0 31.32 0.2 ;
    END
  END xin_valid
  PIN xout_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  2.556 0 2.574 0.2 ;
    END
  END xout_data[0]
  PIN xout_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  12.456 0 12.474 0.2 ;
    END
  END xout_data[10]
  PIN xout_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.296 0 13.32 0.2 ;
    END
  END xout_data[11]
  PIN xout_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  14.184 0 14.202 0.2 ;
    END
  END xout_data[12]
  PIN xout_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.072 0 15.096 0.2 ;
    END
  END xout_data[13]
  PIN xout_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  15.948 0 15.966 0.2 ;
    END
  END xout_data[14]
  PIN xout_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 0 16.824 0.2 ;
    END
  END xout_data[15]
  PIN xout_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  17.676 0 17.694 0.2 ;
    END
  END xout_data[16]
  PIN xout_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 0 18.552 0.2 ;
    END
  END xout_data[17]
  PIN xout_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  19.404 0 19.422 0.2 ;
    END
  END xout_data[18]
  PIN xout_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.304 0 20.328 0.2 ;
    END
  END xout_data[19]
  PIN xout_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.744 0 3.762 0.2 ;
    END
  END xout_data[1]
  PIN xout_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  21.168 0 21.186 0.2 ;
    END
  END xout_data[20]
  PIN xout_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.032 0 22.056 0.2 ;
    END
  END xout_data[21]
  PIN xout_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.896 0 22.914 0.2 ;
    END
  END xout_data[22]
  PIN xout_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.76 0 23.784 0.2 ;
    END
  END xout_data[23]
  PIN xout_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  24.66 0 24.678 0.2 ;
    END
  END xout_data[24]
  PIN xout_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.488 0 25.512 0.2 ;
    END
  END xout_data[25]
  PIN xout_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.388 0 26.406 0.2 ;
    END
  END xout_data[26]
  PIN xout_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.264 0 27.288 0.2 ;
    END
  END xout_data[27]
  PIN xout_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.116 0 28.134 0.2 ;
    END
  END xout_data[28]
  PIN xout_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.992 0 29.016 0.2 ;
    END
  END xout_data[29]
  PIN xout_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  4.896 0 4.914 0.2 ;
    END
  END xout_data[2]
  PIN xout_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.88 0 29.898 0.2 ;
    END
  END xout_data[30]
  PIN xout_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.72 0 30.744 0.2 ;
    END
  END xout_data[31]
  PIN xout_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 0 64.44 0.2 ;
    END
  END xout_data[32]
  PIN xout_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.568 0 65.592 0.2 ;
    END
  END xout_data[33]
  PIN xout_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.768 0 66.792 0.2 ;
    END
  END xout_data[34]
  PIN xout_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.92 0 67.944 0.2 ;
    END
  END xout_data[35]
  PIN xout_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.072 0 69.096 0.2 ;
    END
  END xout_data[36]
  PIN xout_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.948 0 69.966 0.2 ;
    END
  END xout_data[37]
  PIN xout_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.8 0 70.824 0.2 ;
    END
  END xout_data[38]
  PIN xout_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  71.676 0 71.694 0.2 ;
    END
  END xout_data[39]
  PIN xout_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  6.048 0 6.066 0.2 ;
    END
  END xout_data[3]
  PIN xout_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.576 0 72.6 0.2 ;
    END
  END xout_data[40]
  PIN xout_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  73.44 0 73.458 0.2 ;
    END
  END xout_data[41]
  PIN xout_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 0 74.328 0.2 ;
    END
  END xout_data[42]
  PIN xout_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  75.168 0 75.186 0.2 ;
    END
  END xout_data[43]
  PIN xout_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.032 0 76.056 0.2 ;
    END
  END xout_data[44]
  PIN xout_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  76.932 0 76.95 0.2 ;
    END
  END xout_data[45]
  PIN xout_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.808 0 77.832 0.2 ;
    END
  END xout_data[46]
  PIN xout_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  78.66 0 78.678 0.2 ;
    END
  END xout_data[47]
  PIN xout_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.536 0 79.56 0.2 ;
    END
  END xout_data[48]
  PIN xout_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  80.388 0 80.406 0.2 ;
    END
  END xout_data[49]
  PIN xout_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  7.2 0 7.218 0.2 ;
    END
  END xout_data[4]
  PIN xout_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.264 0 81.288 0.2 ;
    END
  END xout_data[50]
  PIN xout_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  82.152 0 82.17 0.2 ;
    END
  END xout_data[51]
  PIN xout_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.992 0 83.016 0.2 ;
    END
  END xout_data[52]
  PIN xout_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  83.88 0 83.898 0.2 ;
    END
  END xout_data[53]
  PIN xout_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.768 0 84.792 0.2 ;
    END
  END xout_data[54]
  PIN xout_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  85.644 0 85.662 0.2 ;
    END
  END xout_data[55]
  PIN xout_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 0 86.52 0.2 ;
    END
  END xout_data[56]
  PIN xout_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  87.372 0 87.39 0.2 ;
    END
  END xout_data[57]
  PIN xout_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.224 0 88.248 0.2 ;
    END
  END xout_data[58]
  PIN xout_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  89.1 0 89.118 0.2 ;
    END
  END xout_data[59]
  PIN xout_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.064 0 8.088 0.2 ;
    END
  END xout_data[5]
  PIN xout_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 0 90.024 0.2 ;
    END
  END xout_data[60]
  PIN xout_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  90.864 0 90.882 0.2 ;
    END
  END xout_data[61]
  PIN xout_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.728 0 91.752 0.2 ;
    END
  END xout_data[62]
  PIN xout_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  92.592 0 92.61 0.2 ;
    END
  END xout_data[63]
  PIN xout_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  8.964 0 8.982 0.2 ;
    END
  END xout_data[6]
  PIN xout_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.84 0 9.864 0.2 ;
    END
  END xout_data[7]
  PIN xout_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  10.692 0 10.71 0.2 ;
    END
  END xout_data[8]
  PIN xout_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.568 0 11.592 0.2 ;
    END
  END xout_data[9]
  PIN xout_index[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.88 0 2.904 0.2 ;
    END
  END xout_index[0]
  PIN xout_index[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.032 0 4.056 0.2 ;
    END
  END xout_index[1]
  PIN xout_index[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.184 0 5.208 0.2 ;
    END
  END xout_index[2]
  PIN xout_index[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.336 0 6.36 0.2 ;
    END
  END xout_index[3]
  PIN xout_index[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.728 0 64.746 0.2 ;
    END
  END xout_index[4]
  PIN xout_index[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.88 0 65.898 0.2 ;
    END
  END xout_index[5]
  PIN xout_index[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.032 0 67.05 0.2 ;
    END
  END xout_index[6]
  PIN xout_index[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.22 0 68.238 0.2 ;
    END
  END xout_index[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 87.309 94.014 87.597 ;
        RECT  0.54 81.909 94.014 82.197 ;
        RECT  0.54 76.509 94.014 76.797 ;
        RECT  0.54 71.109 94.014 71.397 ;
        RECT  0.54 65.709 94.014 65.997 ;
        RECT  0.54 60.309 94.014 60.597 ;
        RECT  0.54 54.909 94.014 55.197 ;
        RECT  0.54 49.509 94.014 49.797 ;
        RECT  0.54 44.109 94.014 44.397 ;
        RECT  0.54 38.709 94.014 38.997 ;
        RECT  0.54 33.309 94.014 33.597 ;
        RECT  0.54 27.909 94.014 28.197 ;
        RECT  0.54 22.509 94.014 22.797 ;
        RECT  0.54 17.109 94.014 17.397 ;
        RECT  0.54 11.709 94.014 11.997 ;
        RECT  0.54 6.309 94.014 6.597 ;
        RECT  0.54 0.909 94.014 1.197 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 87.693 94.014 87.981 ;
        RECT  0.54 82.293 94.014 82.581 ;
        RECT  0.54 76.893 94.014 77.181 ;
        RECT  0.54 71.493 94.014 71.781 ;
        RECT  0.54 66.093 94.014 66.381 ;
        RECT  0.54 60.693 94.014 60.981 ;
        RECT  0.54 55.293 94.014 55.581 ;
        RECT  0.54 49.893 94.014 50.181 ;
        RECT  0.54 44.493 94.014 44.781 ;
        RECT  0.54 39.093 94.014 39.381 ;
        RECT  0.54 33.693 94.014 33.981 ;
        RECT  0.54 28.293 94.014 28.581 ;
        RECT  0.54 22.893 94.014 23.181 ;
        RECT  0.54 17.493 94.014 17.781 ;
        RECT  0.54 12.093 94.014 12.381 ;
        RECT  0.54 6.693 94.014 6.981 ;
        RECT  0.54 1.293 94.014 1.581 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER LVTP ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER SLVTN ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER SLVTP ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER M1 ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER M2 ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER M3 ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER M4 ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER M5 ;
     RECT  0.54 0 94.014 88.655 ;
    LAYER M6 ;
     RECT  0.54 0 94.014 88.655 ;
  END
END viu_slice
END LIBRARY
