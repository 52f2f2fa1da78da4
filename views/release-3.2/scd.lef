# Written by make lp-views from the final layout of the respin of scd.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO scd
  FOREIGN scd 0 0 ;
  CLASS BLOCK ;
  SIZE 195.048 BY 172.8 ;
  PIN clk_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.904 0 101.928 0.192 ;
    END
  END clk_cfg
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.552 0 99.576 0.192 ;
    END
  END clk_core
  PIN m_axis_rec_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 44.64 195.048 44.664 ;
    END
  END m_axis_rec_tdata[0]
  PIN m_axis_rec_tdata[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 141.168 195.048 141.192 ;
    END
  END m_axis_rec_tdata[100]
  PIN m_axis_rec_tdata[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 142.128 195.048 142.152 ;
    END
  END m_axis_rec_tdata[101]
  PIN m_axis_rec_tdata[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 143.088 195.048 143.112 ;
    END
  END m_axis_rec_tdata[102]
  PIN m_axis_rec_tdata[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 144.096 195.048 144.12 ;
    END
  END m_axis_rec_tdata[103]
  PIN m_axis_rec_tdata[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 145.056 195.048 145.08 ;
    END
  END m_axis_rec_tdata[104]
  PIN m_axis_rec_tdata[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 146.016 195.048 146.04 ;
    END
  END m_axis_rec_tdata[105]
  PIN m_axis_rec_tdata[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 146.976 195.048 147 ;
    END
  END m_axis_rec_tdata[106]
  PIN m_axis_rec_tdata[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 147.936 195.048 147.96 ;
    END
  END m_axis_rec_tdata[107]
  PIN m_axis_rec_tdata[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 148.896 195.048 148.92 ;
    END
  END m_axis_rec_tdata[108]
  PIN m_axis_rec_tdata[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 149.856 195.048 149.88 ;
    END
  END m_axis_rec_tdata[109]
  PIN m_axis_rec_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 54.288 195.048 54.312 ;
    END
  END m_axis_rec_tdata[10]
  PIN m_axis_rec_tdata[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 150.816 195.048 150.84 ;
    END
  END m_axis_rec_tdata[110]
  PIN m_axis_rec_tdata[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 151.824 195.048 151.848 ;
    END
  END m_axis_rec_tdata[111]
  PIN m_axis_rec_tdata[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 152.784 195.048 152.808 ;
    END
  END m_axis_rec_tdata[112]
  PIN m_axis_rec_tdata[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 153.744 195.048 153.768 ;
    END
  END m_axis_rec_tdata[113]
  PIN m_axis_rec_tdata[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 154.704 195.048 154.728 ;
    END
  END m_axis_rec_tdata[114]
  PIN m_axis_rec_tdata[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 155.664 195.048 155.688 ;
    END
  END m_axis_rec_tdata[115]
  PIN m_axis_rec_tdata[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 156.624 195.048 156.648 ;
    END
  END m_axis_rec_tdata[116]
  PIN m_axis_rec_tdata[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 157.584 195.048 157.608 ;
    END
  END m_axis_rec_tdata[117]
  PIN m_axis_rec_tdata[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 158.544 195.048 158.568 ;
    END
  END m_axis_rec_tdata[118]
  PIN m_axis_rec_tdata[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 159.504 195.048 159.528 ;
    END
  END m_axis_rec_tdata[119]
  PIN m_axis_rec_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 55.248 195.048 55.272 ;
    END
  END m_axis_rec_tdata[11]
  PIN m_axis_rec_tdata[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 160.512 195.048 160.536 ;
    END
  END m_axis_rec_tdata[120]
  PIN m_axis_rec_tdata[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 161.472 195.048 161.496 ;
    END
  END m_axis_rec_tdata[121]
  PIN m_axis_rec_tdata[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 162.432 195.048 162.456 ;
    END
  END m_axis_rec_tdata[122]
  PIN m_axis_rec_tdata[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 163.392 195.048 163.416 ;
    END
  END m_axis_rec_tdata[123]
  PIN m_axis_rec_tdata[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 164.352 195.048 164.376 ;
    END
  END m_axis_rec_tdata[124]
  PIN m_axis_rec_tdata[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 165.312 195.048 165.336 ;
    END
  END m_axis_rec_tdata[125]
  PIN m_axis_rec_tdata[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 166.272 195.048 166.296 ;
    END
  END m_axis_rec_tdata[126]
  PIN m_axis_rec_tdata[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 167.232 195.048 167.256 ;
    END
  END m_axis_rec_tdata[127]
  PIN m_axis_rec_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 56.208 195.048 56.232 ;
    END
  END m_axis_rec_tdata[12]
  PIN m_axis_rec_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 57.168 195.048 57.192 ;
    END
  END m_axis_rec_tdata[13]
  PIN m_axis_rec_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 58.128 195.048 58.152 ;
    END
  END m_axis_rec_tdata[14]
  PIN m_axis_rec_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 59.136 195.048 59.16 ;
    END
  END m_axis_rec_tdata[15]
  PIN m_axis_rec_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 60.096 195.048 60.12 ;
    END
  END m_axis_rec_tdata[16]
  PIN m_axis_rec_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 61.056 195.048 61.08 ;
    END
  END m_axis_rec_tdata[17]
  PIN m_axis_rec_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 62.016 195.048 62.04 ;
    END
  END m_axis_rec_tdata[18]
  PIN m_axis_rec_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 62.976 195.048 63 ;
    END
  END m_axis_rec_tdata[19]
  PIN m_axis_rec_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 45.6 195.048 45.624 ;
    END
  END m_axis_rec_tdata[1]
  PIN m_axis_rec_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 63.936 195.048 63.96 ;
    END
  END m_axis_rec_tdata[20]
  PIN m_axis_rec_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 64.896 195.048 64.92 ;
    END
  END m_axis_rec_tdata[21]
  PIN m_axis_rec_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 65.856 195.048 65.88 ;
    END
  END m_axis_rec_tdata[22]
  PIN m_axis_rec_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 66.816 195.048 66.84 ;
    END
  END m_axis_rec_tdata[23]
  PIN m_axis_rec_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 67.824 195.048 67.848 ;
    END
  END m_axis_rec_tdata[24]
  PIN m_axis_rec_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 68.784 195.048 68.808 ;
    END
  END m_axis_rec_tdata[25]
  PIN m_axis_rec_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 69.744 195.048 69.768 ;
    END
  END m_axis_rec_tdata[26]
  PIN m_axis_rec_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 70.704 195.048 70.728 ;
    END
  END m_axis_rec_tdata[27]
  PIN m_axis_rec_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 71.664 195.048 71.688 ;
    END
  END m_axis_rec_tdata[28]
  PIN m_axis_rec_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 72.624 195.048 72.648 ;
    END
  END m_axis_rec_tdata[29]
  PIN m_axis_rec_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 46.56 195.048 46.584 ;
    END
  END m_axis_rec_tdata[2]
  PIN m_axis_rec_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 73.584 195.048 73.608 ;
    END
  END m_axis_rec_tdata[30]
  PIN m_axis_rec_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 74.544 195.048 74.568 ;
    END
  END m_axis_rec_tdata[31]
  PIN m_axis_rec_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 75.504 195.048 75.528 ;
    END
  END m_axis_rec_tdata[32]
  PIN m_axis_rec_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 76.512 195.048 76.536 ;
    END
  END m_axis_rec_tdata[33]
  PIN m_axis_rec_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 77.472 195.048 77.496 ;
    END
  END m_axis_rec_tdata[34]
  PIN m_axis_rec_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 78.432 195.048 78.456 ;
    END
  END m_axis_rec_tdata[35]
  PIN m_axis_rec_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 79.392 195.048 79.416 ;
    END
  END m_axis_rec_tdata[36]
  PIN m_axis_rec_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 80.352 195.048 80.376 ;
    END
  END m_axis_rec_tdata[37]
  PIN m_axis_rec_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 81.312 195.048 81.336 ;
    END
  END m_axis_rec_tdata[38]
  PIN m_axis_rec_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 82.272 195.048 82.296 ;
    END
  END m_axis_rec_tdata[39]
  PIN m_axis_rec_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 47.52 195.048 47.544 ;
    END
  END m_axis_rec_tdata[3]
  PIN m_axis_rec_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 83.232 195.048 83.256 ;
    END
  END m_axis_rec_tdata[40]
  PIN m_axis_rec_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 84.24 195.048 84.264 ;
    END
  END m_axis_rec_tdata[41]
  PIN m_axis_rec_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 85.2 195.048 85.224 ;
    END
  END m_axis_rec_tdata[42]
  PIN m_axis_rec_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 86.16 195.048 86.184 ;
    END
  END m_axis_rec_tdata[43]
  PIN m_axis_rec_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 87.12 195.048 87.144 ;
    END
  END m_axis_rec_tdata[44]
  PIN m_axis_rec_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 88.08 195.048 88.104 ;
    END
  END m_axis_rec_tdata[45]
  PIN m_axis_rec_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 89.04 195.048 89.064 ;
    END
  END m_axis_rec_tdata[46]
  PIN m_axis_rec_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 90 195.048 90.024 ;
    END
  END m_axis_rec_tdata[47]
  PIN m_axis_rec_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 90.96 195.048 90.984 ;
    END
  END m_axis_rec_tdata[48]
  PIN m_axis_rec_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 91.92 195.048 91.944 ;
    END
  END m_axis_rec_tdata[49]
  PIN m_axis_rec_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 48.48 195.048 48.504 ;
    END
  END m_axis_rec_tdata[4]
  PIN m_axis_rec_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 92.928 195.048 92.952 ;
    END
  END m_axis_rec_tdata[50]
  PIN m_axis_rec_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 93.888 195.048 93.912 ;
    END
  END m_axis_rec_tdata[51]
  PIN m_axis_rec_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 94.848 195.048 94.872 ;
    END
  END m_axis_rec_tdata[52]
  PIN m_axis_rec_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 95.808 195.048 95.832 ;
    END
  END m_axis_rec_tdata[53]
  PIN m_axis_rec_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 96.768 195.048 96.792 ;
    END
  END m_axis_rec_tdata[54]
  PIN m_axis_rec_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 97.728 195.048 97.752 ;
    END
  END m_axis_rec_tdata[55]
  PIN m_axis_rec_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 98.688 195.048 98.712 ;
    END
  END m_axis_rec_tdata[56]
  PIN m_axis_rec_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 99.648 195.048 99.672 ;
    END
  END m_axis_rec_tdata[57]
  PIN m_axis_rec_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 100.608 195.048 100.632 ;
    END
  END m_axis_rec_tdata[58]
  PIN m_axis_rec_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 101.616 195.048 101.64 ;
    END
  END m_axis_rec_tdata[59]
  PIN m_axis_rec_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 49.44 195.048 49.464 ;
    END
  END m_axis_rec_tdata[5]
  PIN m_axis_rec_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 102.576 195.048 102.6 ;
    END
  END m_axis_rec_tdata[60]
  PIN m_axis_rec_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 103.536 195.048 103.56 ;
    END
  END m_axis_rec_tdata[61]
  PIN m_axis_rec_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 104.496 195.048 104.52 ;
    END
  END m_axis_rec_tdata[62]
  PIN m_axis_rec_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 105.456 195.048 105.48 ;
    END
  END m_axis_rec_tdata[63]
  PIN m_axis_rec_tdata[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 106.416 195.048 106.44 ;
    END
  END m_axis_rec_tdata[64]
  PIN m_axis_rec_tdata[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 107.376 195.048 107.4 ;
    END
  END m_axis_rec_tdata[65]
  PIN m_axis_rec_tdata[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 108.336 195.048 108.36 ;
    END
  END m_axis_rec_tdata[66]
  PIN m_axis_rec_tdata[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 109.296 195.048 109.32 ;
    END
  END m_axis_rec_tdata[67]
  PIN m_axis_rec_tdata[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 110.304 195.048 110.328 ;
    END
  END m_axis_rec_tdata[68]
  PIN m_axis_rec_tdata[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 111.264 195.048 111.288 ;
    END
  END m_axis_rec_tdata[69]
  PIN m_axis_rec_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 50.448 195.048 50.472 ;
    END
  END m_axis_rec_tdata[6]
  PIN m_axis_rec_tdata[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 112.224 195.048 112.248 ;
    END
  END m_axis_rec_tdata[70]
  PIN m_axis_rec_tdata[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 113.184 195.048 113.208 ;
    END
  END m_axis_rec_tdata[71]
  PIN m_axis_rec_tdata[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 114.144 195.048 114.168 ;
    END
  END m_axis_rec_tdata[72]
  PIN m_axis_rec_tdata[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 115.104 195.048 115.128 ;
    END
  END m_axis_rec_tdata[73]
  PIN m_axis_rec_tdata[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 116.064 195.048 116.088 ;
    END
  END m_axis_rec_tdata[74]
  PIN m_axis_rec_tdata[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 117.024 195.048 117.048 ;
    END
  END m_axis_rec_tdata[75]
  PIN m_axis_rec_tdata[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 118.032 195.048 118.056 ;
    END
  END m_axis_rec_tdata[76]
  PIN m_axis_rec_tdata[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 118.992 195.048 119.016 ;
    END
  END m_axis_rec_tdata[77]
  PIN m_axis_rec_tdata[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 119.952 195.048 119.976 ;
    END
  END m_axis_rec_tdata[78]
  PIN m_axis_rec_tdata[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 120.912 195.048 120.936 ;
    END
  END m_axis_rec_tdata[79]
  PIN m_axis_rec_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 51.408 195.048 51.432 ;
    END
  END m_axis_rec_tdata[7]
  PIN m_axis_rec_tdata[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 121.872 195.048 121.896 ;
    END
  END m_axis_rec_tdata[80]
  PIN m_axis_rec_tdata[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 122.832 195.048 122.856 ;
    END
  END m_axis_rec_tdata[81]
  PIN m_axis_rec_tdata[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 123.792 195.048 123.816 ;
    END
  END m_axis_rec_tdata[82]
  PIN m_axis_rec_tdata[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 124.752 195.048 124.776 ;
    END
  END m_axis_rec_tdata[83]
  PIN m_axis_rec_tdata[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 125.712 195.048 125.736 ;
    END
  END m_axis_rec_tdata[84]
  PIN m_axis_rec_tdata[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 126.72 195.048 126.744 ;
    END
  END m_axis_rec_tdata[85]
  PIN m_axis_rec_tdata[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 127.68 195.048 127.704 ;
    END
  END m_axis_rec_tdata[86]
  PIN m_axis_rec_tdata[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 128.64 195.048 128.664 ;
    END
  END m_axis_rec_tdata[87]
  PIN m_axis_rec_tdata[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 129.6 195.048 129.624 ;
    END
  END m_axis_rec_tdata[88]
  PIN m_axis_rec_tdata[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 130.56 195.048 130.584 ;
    END
  END m_axis_rec_tdata[89]
  PIN m_axis_rec_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 52.368 195.048 52.392 ;
    END
  END m_axis_rec_tdata[8]
  PIN m_axis_rec_tdata[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 131.52 195.048 131.544 ;
    END
  END m_axis_rec_tdata[90]
  PIN m_axis_rec_tdata[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 132.48 195.048 132.504 ;
    END
  END m_axis_rec_tdata[91]
  PIN m_axis_rec_tdata[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 133.44 195.048 133.464 ;
    END
  END m_axis_rec_tdata[92]
  PIN m_axis_rec_tdata[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 134.4 195.048 134.424 ;
    END
  END m_axis_rec_tdata[93]
  PIN m_axis_rec_tdata[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 135.408 195.048 135.432 ;
    END
  END m_axis_rec_tdata[94]
  PIN m_axis_rec_tdata[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 136.368 195.048 136.392 ;
    END
  END m_axis_rec_tdata[95]
  PIN m_axis_rec_tdata[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 137.328 195.048 137.352 ;
    END
  END m_axis_rec_tdata[96]
  PIN m_axis_rec_tdata[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 138.288 195.048 138.312 ;
    END
  END m_axis_rec_tdata[97]
  PIN m_axis_rec_tdata[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 139.248 195.048 139.272 ;
    END
  END m_axis_rec_tdata[98]
  PIN m_axis_rec_tdata[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 140.208 195.048 140.232 ;
    END
  END m_axis_rec_tdata[99]
  PIN m_axis_rec_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 53.328 195.048 53.352 ;
    END
  END m_axis_rec_tdata[9]
  PIN m_axis_rec_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 169.2 195.048 169.224 ;
    END
  END m_axis_rec_tlast
  PIN m_axis_rec_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 170.16 195.048 170.184 ;
    END
  END m_axis_rec_tready
  PIN m_axis_rec_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  194.856 168.192 195.048 168.216 ;
    END
  END m_axis_rec_tvalid
  PIN rst_cfg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.304 0 104.328 0.192 ;
    END
  END rst_cfg_n
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.2 0 97.224 0.192 ;
    END
  END rst_core_n
  PIN s_axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162 172.608 162.024 172.8 ;
    END
  END s_axil_araddr[0]
  PIN s_axil_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.24 172.608 168.264 172.8 ;
    END
  END s_axil_araddr[10]
  PIN s_axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 172.608 168.888 172.8 ;
    END
  END s_axil_araddr[11]
  PIN s_axil_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.624 172.608 162.648 172.8 ;
    END
  END s_axil_araddr[1]
  PIN s_axil_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.248 172.608 163.272 172.8 ;
    END
  END s_axil_araddr[2]
  PIN s_axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.872 172.608 163.896 172.8 ;
    END
  END s_axil_araddr[3]
  PIN s_axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.496 172.608 164.52 172.8 ;
    END
  END s_axil_araddr[4]
  PIN s_axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 172.608 165.144 172.8 ;
    END
  END s_axil_araddr[5]
  PIN s_axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.744 172.608 165.768 172.8 ;
    END
  END s_axil_araddr[6]
  PIN s_axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.368 172.608 166.392 172.8 ;
    END
  END s_axil_araddr[7]
  PIN s_axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.992 172.608 167.016 172.8 ;
    END
  END s_axil_araddr[8]
  PIN s_axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.616 172.608 167.64 172.8 ;
    END
  END s_axil_araddr[9]
  PIN s_axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.112 172.608 170.136 172.8 ;
    END
  END s_axil_arready
  PIN s_axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.488 172.608 169.512 172.8 ;
    END
  END s_axil_arvalid
  PIN s_axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.008 172.608 127.032 172.8 ;
    END
  END s_axil_awaddr[0]
  PIN s_axil_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.248 172.608 133.272 172.8 ;
    END
  END s_axil_awaddr[10]
  PIN s_axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.872 172.608 133.896 172.8 ;
    END
  END s_axil_awaddr[11]
  PIN s_axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.632 172.608 127.656 172.8 ;
    END
  END s_axil_awaddr[1]
  PIN s_axil_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.256 172.608 128.28 172.8 ;
    END
  END s_axil_awaddr[2]
  PIN s_axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.88 172.608 128.904 172.8 ;
    END
  END s_axil_awaddr[3]
  PIN s_axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.504 172.608 129.528 172.8 ;
    END
  END s_axil_awaddr[4]
  PIN s_axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.128 172.608 130.152 172.8 ;
    END
  END s_axil_awaddr[5]
  PIN s_axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 172.608 130.776 172.8 ;
    END
  END s_axil_awaddr[6]
  PIN s_axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.376 172.608 131.4 172.8 ;
    END
  END s_axil_awaddr[7]
  PIN s_axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132 172.608 132.024 172.8 ;
    END
  END s_axil_awaddr[8]
  PIN s_axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.624 172.608 132.648 172.8 ;
    END
  END s_axil_awaddr[9]
  PIN s_axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.12 172.608 135.144 172.8 ;
    END
  END s_axil_awready
  PIN s_axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.496 172.608 134.52 172.8 ;
    END
  END s_axil_awvalid
  PIN s_axil_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.376 172.608 161.4 172.8 ;
    END
  END s_axil_bready
  PIN s_axil_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.504 172.608 159.528 172.8 ;
    END
  END s_axil_bresp[0]
  PIN s_axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.128 172.608 160.152 172.8 ;
    END
  END s_axil_bresp[1]
  PIN s_axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.752 172.608 160.776 172.8 ;
    END
  END s_axil_bvalid
  PIN s_axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.736 172.608 170.76 172.8 ;
    END
  END s_axil_rdata[0]
  PIN s_axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.976 172.608 177 172.8 ;
    END
  END s_axil_rdata[10]
  PIN s_axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.6 172.608 177.624 172.8 ;
    END
  END s_axil_rdata[11]
  PIN s_axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.224 172.608 178.248 172.8 ;
    END
  END s_axil_rdata[12]
  PIN s_axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.848 172.608 178.872 172.8 ;
    END
  END s_axil_rdata[13]
  PIN s_axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.472 172.608 179.496 172.8 ;
    END
  END s_axil_rdata[14]
  PIN s_axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.096 172.608 180.12 172.8 ;
    END
  END s_axil_rdata[15]
  PIN s_axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.72 172.608 180.744 172.8 ;
    END
  END s_axil_rdata[16]
  PIN s_axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.344 172.608 181.368 172.8 ;
    END
  END s_axil_rdata[17]
  PIN s_axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.968 172.608 181.992 172.8 ;
    END
  END s_axil_rdata[18]
  PIN s_axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.592 172.608 182.616 172.8 ;
    END
  END s_axil_rdata[19]
  PIN s_axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.36 172.608 171.384 172.8 ;
    END
  END s_axil_rdata[1]
  PIN s_axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.216 172.608 183.24 172.8 ;
    END
  END s_axil_rdata[20]
  PIN s_axil_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.84 172.608 183.864 172.8 ;
    END
  END s_axil_rdata[21]
  PIN s_axil_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.464 172.608 184.488 172.8 ;
    END
  END s_axil_rdata[22]
  PIN s_axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.088 172.608 185.112 172.8 ;
    END
  END s_axil_rdata[23]
  PIN s_axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.712 172.608 185.736 172.8 ;
    END
  END s_axil_rdata[24]
  PIN s_axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.336 172.608 186.36 172.8 ;
    END
  END s_axil_rdata[25]
  PIN s_axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.96 172.608 186.984 172.8 ;
    END
  END s_axil_rdata[26]
  PIN s_axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.584 172.608 187.608 172.8 ;
    END
  END s_axil_rdata[27]
  PIN s_axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.208 172.608 188.232 172.8 ;
    END
  END s_axil_rdata[28]
  PIN s_axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.832 172.608 188.856 172.8 ;
    END
  END s_axil_rdata[29]
  PIN s_axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.984 172.608 172.008 172.8 ;
    END
  END s_axil_rdata[2]
  PIN s_axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.456 172.608 189.48 172.8 ;
    END
  END s_axil_rdata[30]
  PIN s_axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.08 172.608 190.104 172.8 ;
    END
  END s_axil_rdata[31]
  PIN s_axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.608 172.608 172.632 172.8 ;
    END
  END s_axil_rdata[3]
  PIN s_axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.232 172.608 173.256 172.8 ;
    END
  END s_axil_rdata[4]
  PIN s_axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.856 172.608 173.88 172.8 ;
    END
  END s_axil_rdata[5]
  PIN s_axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.48 172.608 174.504 172.8 ;
    END
  END s_axil_rdata[6]
  PIN s_axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.104 172.608 175.128 172.8 ;
    END
  END s_axil_rdata[7]
  PIN s_axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.728 172.608 175.752 172.8 ;
    END
  END s_axil_rdata[8]
  PIN s_axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.352 172.608 176.376 172.8 ;
    END
  END s_axil_rdata[9]
  PIN s_axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.576 172.608 192.6 172.8 ;
    END
  END s_axil_rready
  PIN s_axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.704 172.608 190.728 172.8 ;
    END
  END s_axil_rresp[0]
  PIN s_axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.328 172.608 191.352 172.8 ;
    END
  END s_axil_rresp[1]
  PIN s_axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.952 172.608 191.976 172.8 ;
    END
  END s_axil_rvalid
  PIN s_axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 172.608 135.768 172.8 ;
    END
  END s_axil_wdata[0]
  PIN s_axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 172.608 142.008 172.8 ;
    END
  END s_axil_wdata[10]
  PIN s_axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.608 172.608 142.632 172.8 ;
    END
  END s_axil_wdata[11]
  PIN s_axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 172.608 143.256 172.8 ;
    END
  END s_axil_wdata[12]
  PIN s_axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.856 172.608 143.88 172.8 ;
    END
  END s_axil_wdata[13]
  PIN s_axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.48 172.608 144.504 172.8 ;
    END
  END s_axil_wdata[14]
  PIN s_axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.104 172.608 145.128 172.8 ;
    END
  END s_axil_wdata[15]
  PIN s_axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.728 172.608 145.752 172.8 ;
    END
  END s_axil_wdata[16]
  PIN s_axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.352 172.608 146.376 172.8 ;
    END
  END s_axil_wdata[17]
  PIN s_axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.976 172.608 147 172.8 ;
    END
  END s_axil_wdata[18]
  PIN s_axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.6 172.608 147.624 172.8 ;
    END
  END s_axil_wdata[19]
  PIN s_axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.368 172.608 136.392 172.8 ;
    END
  END s_axil_wdata[1]
  PIN s_axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.224 172.608 148.248 172.8 ;
    END
  END s_axil_wdata[20]
  PIN s_axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.848 172.608 148.872 172.8 ;
    END
  END s_axil_wdata[21]
  PIN s_axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.472 172.608 149.496 172.8 ;
    END
  END s_axil_wdata[22]
  PIN s_axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.096 172.608 150.12 172.8 ;
    END
  END s_axil_wdata[23]
  PIN s_axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.72 172.608 150.744 172.8 ;
    END
  END s_axil_wdata[24]
  PIN s_axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.344 172.608 151.368 172.8 ;
    END
  END s_axil_wdata[25]
  PIN s_axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.016 172.608 152.04 172.8 ;
    END
  END s_axil_wdata[26]
  PIN s_axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.64 172.608 152.664 172.8 ;
    END
  END s_axil_wdata[27]
  PIN s_axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.264 172.608 153.288 172.8 ;
    END
  END s_axil_wdata[28]
  PIN s_axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.888 172.608 153.912 172.8 ;
    END
  END s_axil_wdata[29]
  PIN s_axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.992 172.608 137.016 172.8 ;
    END
  END s_axil_wdata[2]
  PIN s_axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.512 172.608 154.536 172.8 ;
    END
  END s_axil_wdata[30]
  PIN s_axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.136 172.608 155.16 172.8 ;
    END
  END s_axil_wdata[31]
  PIN s_axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.616 172.608 137.64 172.8 ;
    END
  END s_axil_wdata[3]
  PIN s_axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.24 172.608 138.264 172.8 ;
    END
  END s_axil_wdata[4]
  PIN s_axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.864 172.608 138.888 172.8 ;
    END
  END s_axil_wdata[5]
  PIN s_axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.488 172.608 139.512 172.8 ;
    END
  END s_axil_wdata[6]
  PIN s_axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.112 172.608 140.136 172.8 ;
    END
  END s_axil_wdata[7]
  PIN s_axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.736 172.608 140.76 172.8 ;
    END
  END s_axil_wdata[8]
  PIN s_axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.36 172.608 141.384 172.8 ;
    END
  END s_axil_wdata[9]
  PIN s_axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.88 172.608 158.904 172.8 ;
    END
  END s_axil_wready
  PIN s_axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.76 172.608 155.784 172.8 ;
    END
  END s_axil_wstrb[0]
  PIN s_axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.384 172.608 156.408 172.8 ;
    END
  END s_axil_wstrb[1]
  PIN s_axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.008 172.608 157.032 172.8 ;
    END
  END s_axil_wstrb[2]
  PIN s_axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.632 172.608 157.656 172.8 ;
    END
  END s_axil_wstrb[3]
  PIN s_axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.256 172.608 158.28 172.8 ;
    END
  END s_axil_wvalid
  PIN s_axis_pix_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.76 0.192 125.784 ;
    END
  END s_axis_pix_tdata[0]
  PIN s_axis_pix_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150 0.192 150.024 ;
    END
  END s_axis_pix_tdata[10]
  PIN s_axis_pix_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 152.448 0.192 152.472 ;
    END
  END s_axis_pix_tdata[11]
  PIN s_axis_pix_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 154.848 0.192 154.872 ;
    END
  END s_axis_pix_tdata[12]
  PIN s_axis_pix_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.296 0.192 157.32 ;
    END
  END s_axis_pix_tdata[13]
  PIN s_axis_pix_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 159.696 0.192 159.72 ;
    END
  END s_axis_pix_tdata[14]
  PIN s_axis_pix_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 162.144 0.192 162.168 ;
    END
  END s_axis_pix_tdata[15]
  PIN s_axis_pix_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.208 0.192 128.232 ;
    END
  END s_axis_pix_tdata[1]
  PIN s_axis_pix_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.608 0.192 130.632 ;
    END
  END s_axis_pix_tdata[2]
  PIN s_axis_pix_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.056 0.192 133.08 ;
    END
  END s_axis_pix_tdata[3]
  PIN s_axis_pix_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.456 0.192 135.48 ;
    END
  END s_axis_pix_tdata[4]
  PIN s_axis_pix_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.904 0.192 137.928 ;
    END
  END s_axis_pix_tdata[5]
  PIN s_axis_pix_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.304 0.192 140.328 ;
    END
  END s_axis_pix_tdata[6]
  PIN s_axis_pix_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.752 0.192 142.776 ;
    END
  END s_axis_pix_tdata[7]
  PIN s_axis_pix_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.152 0.192 145.176 ;
    END
  END s_axis_pix_tdata[8]
  PIN s_axis_pix_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.6 0.192 147.624 ;
    END
  END s_axis_pix_tdata[9]
  PIN s_axis_pix_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.392 0.192 169.416 ;
    END
  END s_axis_pix_tlast
  PIN s_axis_pix_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 166.992 0.192 167.016 ;
    END
  END s_axis_pix_tuser
  PIN s_axis_pix_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 164.544 0.192 164.568 ;
    END
  END s_axis_pix_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.8 0 94.824 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.888 0 75.912 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.24 0 78.264 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 0 80.664 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.992 0 83.016 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 0 85.368 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.744 0 87.768 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.096 0 90.12 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 0 92.472 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.656 0 106.68 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.008 0 109.032 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.36 0 111.384 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.76 0 113.784 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.112 0 116.136 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.464 0 118.488 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 0 120.888 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.216 0 123.24 0.192 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  182.656 172.76 184.256 172.8 ;
        RECT  182.656 0 184.256 0.04 ;
        RECT  182.656 0 184.256 172.8 ;
        RECT  161.056 172.76 162.656 172.8 ;
        RECT  161.056 0 162.656 0.04 ;
        RECT  161.056 0 162.656 172.8 ;
        RECT  139.456 172.76 141.056 172.8 ;
        RECT  139.456 0 141.056 0.04 ;
        RECT  139.456 0 141.056 172.8 ;
        RECT  117.856 172.76 119.456 172.8 ;
        RECT  117.856 0 119.456 0.04 ;
        RECT  117.856 0 119.456 172.8 ;
        RECT  96.256 172.76 97.856 172.8 ;
        RECT  96.256 0 97.856 0.04 ;
        RECT  96.256 0 97.856 172.8 ;
        RECT  74.656 172.76 76.256 172.8 ;
        RECT  74.656 0 76.256 0.04 ;
        RECT  74.656 0 76.256 172.8 ;
        RECT  53.056 172.76 54.656 172.8 ;
        RECT  53.056 0 54.656 0.04 ;
        RECT  53.056 0 54.656 172.8 ;
        RECT  31.456 172.76 33.056 172.8 ;
        RECT  31.456 0 33.056 0.04 ;
        RECT  31.456 0 33.056 172.8 ;
        RECT  9.856 172.76 11.456 172.8 ;
        RECT  9.856 0 11.456 0.04 ;
        RECT  9.856 0 11.456 172.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  177.256 172.76 178.856 172.8 ;
        RECT  177.256 0 178.856 0.04 ;
        RECT  177.256 0 178.856 172.8 ;
        RECT  155.656 172.76 157.256 172.8 ;
        RECT  155.656 0 157.256 0.04 ;
        RECT  155.656 0 157.256 172.8 ;
        RECT  134.056 172.76 135.656 172.8 ;
        RECT  134.056 0 135.656 0.04 ;
        RECT  134.056 0 135.656 172.8 ;
        RECT  112.456 172.76 114.056 172.8 ;
        RECT  112.456 0 114.056 0.04 ;
        RECT  112.456 0 114.056 172.8 ;
        RECT  90.856 172.76 92.456 172.8 ;
        RECT  90.856 0 92.456 0.04 ;
        RECT  90.856 0 92.456 172.8 ;
        RECT  69.256 172.76 70.856 172.8 ;
        RECT  69.256 0 70.856 0.04 ;
        RECT  69.256 0 70.856 172.8 ;
        RECT  47.656 172.76 49.256 172.8 ;
        RECT  47.656 0 49.256 0.04 ;
        RECT  47.656 0 49.256 172.8 ;
        RECT  26.056 172.76 27.656 172.8 ;
        RECT  26.056 0 27.656 0.04 ;
        RECT  26.056 0 27.656 172.8 ;
        RECT  4.456 172.76 6.056 172.8 ;
        RECT  4.456 0 6.056 0.04 ;
        RECT  4.456 0 6.056 172.8 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 195.048 172.8 ;
    LAYER LVTP ;
     RECT  0 0 195.048 172.8 ;
    LAYER RVTN ;
     RECT  0 0 195.048 172.8 ;
    LAYER RVTP ;
     RECT  0 0 195.048 172.8 ;
    LAYER SLVTN ;
     RECT  0 0 195.048 172.8 ;
    LAYER SLVTP ;
     RECT  0 0 195.048 172.8 ;
    LAYER M1 ;
     RECT  0 0 195.048 172.8 ;
    LAYER M2 ;
     RECT  0 0 195.048 172.8 ;
    LAYER M3 ;
     RECT  0 0 195.048 172.8 ;
    LAYER M4 ;
     RECT  0 0 195.048 172.8 ;
    LAYER M5 ;
     RECT  0 0 195.048 172.8 ;
    LAYER M6 ;
     RECT  0 0 195.048 172.8 ;
    LAYER M7 ;
     RECT  0 0 195.048 172.8 ;
    LAYER M8 ;
     RECT  0 0 195.048 172.8 ;
    LAYER M9 ;
     RECT  0 0 195.048 172.8 ;
  END
END scd
END LIBRARY
