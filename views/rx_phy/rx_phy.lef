# ----------------------------------------------------------------------------
# rx_phy.lef : receive PHY abstract, pins and blockages
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rx_phy
  CLASS BLOCK ;
  FOREIGN rx_phy 0 0 ;
  ORIGIN 0 0 ;
  SIZE 450 BY 320 ;
  SYMMETRY X Y ;

  # West edge: serial lanes on Metal3, analog supply on TopMetal2
  PIN lane_p[0]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0 151.1 1 151.3 ;
    END
  END lane_p[0]
  PIN lane_n[0]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0 154.46 1 154.66 ;
    END
  END lane_n[0]
  PIN lane_p[1]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0 164.54 1 164.74 ;
    END
  END lane_p[1]
  PIN lane_n[1]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0 167.9 1 168.1 ;
    END
  END lane_n[1]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 45 10 55 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 265 10 275 ;
    END
  END VSSA

  # East edge: word clock, received words and control on Metal3
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 100.7 450 100.9 ;
    END
  END rst_n
  PIN rx_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 104.06 450 104.26 ;
    END
  END rx_enable
  PIN rx_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 107.42 450 107.62 ;
    END
  END rx_error
  PIN rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 110.78 450 110.98 ;
    END
  END rx_valid
  PIN rx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 114.14 450 114.34 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 117.5 450 117.7 ;
    END
  END rx_data[1]
  PIN rx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 120.86 450 121.06 ;
    END
  END rx_data[2]
  PIN rx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 124.22 450 124.42 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 127.58 450 127.78 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 130.94 450 131.14 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 134.3 450 134.5 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 137.66 450 137.86 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 141.02 450 141.22 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 144.38 450 144.58 ;
    END
  END rx_data[9]
  PIN rx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 147.74 450 147.94 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 151.1 450 151.3 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 154.46 450 154.66 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 157.82 450 158.02 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 161.18 450 161.38 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 164.54 450 164.74 ;
    END
  END rx_data[15]
  PIN word_clk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 449 167.9 450 168.1 ;
    END
  END word_clk
  PIN rx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 171.26 450 171.46 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 174.62 450 174.82 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 177.98 450 178.18 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 181.34 450 181.54 ;
    END
  END rx_data[19]
  PIN rx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 184.7 450 184.9 ;
    END
  END rx_data[20]
  PIN rx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 188.06 450 188.26 ;
    END
  END rx_data[21]
  PIN rx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 191.42 450 191.62 ;
    END
  END rx_data[22]
  PIN rx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 194.78 450 194.98 ;
    END
  END rx_data[23]
  PIN rx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 198.14 450 198.34 ;
    END
  END rx_data[24]
  PIN rx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 201.5 450 201.7 ;
    END
  END rx_data[25]
  PIN rx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 204.86 450 205.06 ;
    END
  END rx_data[26]
  PIN rx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 208.22 450 208.42 ;
    END
  END rx_data[27]
  PIN rx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 211.58 450 211.78 ;
    END
  END rx_data[28]
  PIN rx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 214.94 450 215.14 ;
    END
  END rx_data[29]
  PIN rx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 218.3 450 218.5 ;
    END
  END rx_data[30]
  PIN rx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 449 221.66 450 221.86 ;
    END
  END rx_data[31]

  # Nothing below TopMetal2 crosses the body
  OBS
      LAYER Metal1 ;
        RECT 0 0 450 320 ;
      LAYER Metal2 ;
        RECT 0 0 450 320 ;
      LAYER Metal3 ;
        RECT 1.5 0 448.5 320 ;
        RECT 0 0 1.5 150.78 ;
        RECT 0 151.62 1.5 154.14 ;
        RECT 0 154.98 1.5 164.22 ;
        RECT 0 165.06 1.5 167.58 ;
        RECT 0 168.42 1.5 320 ;
        RECT 448.5 0 450 100.38 ;
        RECT 448.5 101.22 450 103.74 ;
        RECT 448.5 104.58 450 107.1 ;
        RECT 448.5 107.94 450 110.46 ;
        RECT 448.5 111.3 450 113.82 ;
        RECT 448.5 114.66 450 117.18 ;
        RECT 448.5 118.02 450 120.54 ;
        RECT 448.5 121.38 450 123.9 ;
        RECT 448.5 124.74 450 127.26 ;
        RECT 448.5 128.1 450 130.62 ;
        RECT 448.5 131.46 450 133.98 ;
        RECT 448.5 134.82 450 137.34 ;
        RECT 448.5 138.18 450 140.7 ;
        RECT 448.5 141.54 450 144.06 ;
        RECT 448.5 144.9 450 147.42 ;
        RECT 448.5 148.26 450 150.78 ;
        RECT 448.5 151.62 450 154.14 ;
        RECT 448.5 154.98 450 157.5 ;
        RECT 448.5 158.34 450 160.86 ;
        RECT 448.5 161.7 450 164.22 ;
        RECT 448.5 165.06 450 167.58 ;
        RECT 448.5 168.42 450 170.94 ;
        RECT 448.5 171.78 450 174.3 ;
        RECT 448.5 175.14 450 177.66 ;
        RECT 448.5 178.5 450 181.02 ;
        RECT 448.5 181.86 450 184.38 ;
        RECT 448.5 185.22 450 187.74 ;
        RECT 448.5 188.58 450 191.1 ;
        RECT 448.5 191.94 450 194.46 ;
        RECT 448.5 195.3 450 197.82 ;
        RECT 448.5 198.66 450 201.18 ;
        RECT 448.5 202.02 450 204.54 ;
        RECT 448.5 205.38 450 207.9 ;
        RECT 448.5 208.74 450 211.26 ;
        RECT 448.5 212.1 450 214.62 ;
        RECT 448.5 215.46 450 217.98 ;
        RECT 448.5 218.82 450 221.34 ;
        RECT 448.5 222.18 450 320 ;
      LAYER Metal4 ;
        RECT 0 0 450 320 ;
      LAYER Metal5 ;
        RECT 0 0 450 320 ;
      LAYER TopMetal1 ;
        RECT 0 0 450 320 ;
  END
END rx_phy

END LIBRARY
