# Witherite-LPM trie partition abstract
# Written by flow/handoff/abstract.tcl (make handoff) from build/lpm_trie/final/lpm_trie.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lpm_trie
  FOREIGN lpm_trie 0 0 ;
  CLASS BLOCK ;
  SIZE 110.16 BY 183.87 ;
  PIN chain_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 0 18.552 0.084 ;
    END
  END chain_in[0]
  PIN chain_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 0 21.384 0.084 ;
    END
  END chain_in[10]
  PIN chain_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.648 0 21.672 0.084 ;
    END
  END chain_in[11]
  PIN chain_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.936 0 21.96 0.084 ;
    END
  END chain_in[12]
  PIN chain_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.224 0 22.248 0.084 ;
    END
  END chain_in[13]
  PIN chain_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.512 0 22.536 0.084 ;
    END
  END chain_in[14]
  PIN chain_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.8 0 22.824 0.084 ;
    END
  END chain_in[15]
  PIN chain_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.04 0 23.064 0.084 ;
    END
  END chain_in[16]
  PIN chain_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.328 0 23.352 0.084 ;
    END
  END chain_in[17]
  PIN chain_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.616 0 23.64 0.084 ;
    END
  END chain_in[18]
  PIN chain_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.904 0 23.928 0.084 ;
    END
  END chain_in[19]
  PIN chain_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.816 0 18.84 0.084 ;
    END
  END chain_in[1]
  PIN chain_in[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.192 0 24.216 0.084 ;
    END
  END chain_in[20]
  PIN chain_in[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.48 0 24.504 0.084 ;
    END
  END chain_in[21]
  PIN chain_in[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.768 0 24.792 0.084 ;
    END
  END chain_in[22]
  PIN chain_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.056 0 25.08 0.084 ;
    END
  END chain_in[23]
  PIN chain_in[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.296 0 25.32 0.084 ;
    END
  END chain_in[24]
  PIN chain_in[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.584 0 25.608 0.084 ;
    END
  END chain_in[25]
  PIN chain_in[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.872 0 25.896 0.084 ;
    END
  END chain_in[26]
  PIN chain_in[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 0 26.184 0.084 ;
    END
  END chain_in[27]
  PIN chain_in[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.448 0 26.472 0.084 ;
    END
  END chain_in[28]
  PIN chain_in[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.736 0 26.76 0.084 ;
    END
  END chain_in[29]
  PIN chain_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.104 0 19.128 0.084 ;
    END
  END chain_in[2]
  PIN chain_in[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 0 27.048 0.084 ;
    END
  END chain_in[30]
  PIN chain_in[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.312 0 27.336 0.084 ;
    END
  END chain_in[31]
  PIN chain_in[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.552 0 27.576 0.084 ;
    END
  END chain_in[32]
  PIN chain_in[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.84 0 27.864 0.084 ;
    END
  END chain_in[33]
  PIN chain_in[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.128 0 28.152 0.084 ;
    END
  END chain_in[34]
  PIN chain_in[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 0 28.44 0.084 ;
    END
  END chain_in[35]
  PIN chain_in[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.704 0 28.728 0.084 ;
    END
  END chain_in[36]
  PIN chain_in[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.992 0 29.016 0.084 ;
    END
  END chain_in[37]
  PIN chain_in[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.28 0 29.304 0.084 ;
    END
  END chain_in[38]
  PIN chain_in[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 0 29.592 0.084 ;
    END
  END chain_in[39]
  PIN chain_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.392 0 19.416 0.084 ;
    END
  END chain_in[3]
  PIN chain_in[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.808 0 29.832 0.084 ;
    END
  END chain_in[40]
  PIN chain_in[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.096 0 30.12 0.084 ;
    END
  END chain_in[41]
  PIN chain_in[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.384 0 30.408 0.084 ;
    END
  END chain_in[42]
  PIN chain_in[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.672 0 30.696 0.084 ;
    END
  END chain_in[43]
  PIN chain_in[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.96 0 30.984 0.084 ;
    END
  END chain_in[44]
  PIN chain_in[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.248 0 31.272 0.084 ;
    END
  END chain_in[45]
  PIN chain_in[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.536 0 31.56 0.084 ;
    END
  END chain_in[46]
  PIN chain_in[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.824 0 31.848 0.084 ;
    END
  END chain_in[47]
  PIN chain_in[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.064 0 32.088 0.084 ;
    END
  END chain_in[48]
  PIN chain_in[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.352 0 32.376 0.084 ;
    END
  END chain_in[49]
  PIN chain_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 0 19.704 0.084 ;
    END
  END chain_in[4]
  PIN chain_in[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.64 0 32.664 0.084 ;
    END
  END chain_in[50]
  PIN chain_in[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 0 32.952 0.084 ;
    END
  END chain_in[51]
  PIN chain_in[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.216 0 33.24 0.084 ;
    END
  END chain_in[52]
  PIN chain_in[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.504 0 33.528 0.084 ;
    END
  END chain_in[53]
  PIN chain_in[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.792 0 33.816 0.084 ;
    END
  END chain_in[54]
  PIN chain_in[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.08 0 34.104 0.084 ;
    END
  END chain_in[55]
  PIN chain_in[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.32 0 34.344 0.084 ;
    END
  END chain_in[56]
  PIN chain_in[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.608 0 34.632 0.084 ;
    END
  END chain_in[57]
  PIN chain_in[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.896 0 34.92 0.084 ;
    END
  END chain_in[58]
  PIN chain_in[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.184 0 35.208 0.084 ;
    END
  END chain_in[59]
  PIN chain_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.968 0 19.992 0.084 ;
    END
  END chain_in[5]
  PIN chain_in[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.472 0 35.496 0.084 ;
    END
  END chain_in[60]
  PIN chain_in[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.76 0 35.784 0.084 ;
    END
  END chain_in[61]
  PIN chain_in[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.048 0 36.072 0.084 ;
    END
  END chain_in[62]
  PIN chain_in[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.336 0 36.36 0.084 ;
    END
  END chain_in[63]
  PIN chain_in[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.576 0 36.6 0.084 ;
    END
  END chain_in[64]
  PIN chain_in[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.864 0 36.888 0.084 ;
    END
  END chain_in[65]
  PIN chain_in[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.152 0 37.176 0.084 ;
    END
  END chain_in[66]
  PIN chain_in[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.44 0 37.464 0.084 ;
    END
  END chain_in[67]
  PIN chain_in[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.728 0 37.752 0.084 ;
    END
  END chain_in[68]
  PIN chain_in[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.016 0 38.04 0.084 ;
    END
  END chain_in[69]
  PIN chain_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 0 20.28 0.084 ;
    END
  END chain_in[6]
  PIN chain_in[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 0 38.328 0.084 ;
    END
  END chain_in[70]
  PIN chain_in[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.592 0 38.616 0.084 ;
    END
  END chain_in[71]
  PIN chain_in[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.832 0 38.856 0.084 ;
    END
  END chain_in[72]
  PIN chain_in[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.12 0 39.144 0.084 ;
    END
  END chain_in[73]
  PIN chain_in[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.408 0 39.432 0.084 ;
    END
  END chain_in[74]
  PIN chain_in[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.696 0 39.72 0.084 ;
    END
  END chain_in[75]
  PIN chain_in[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.984 0 40.008 0.084 ;
    END
  END chain_in[76]
  PIN chain_in[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.272 0 40.296 0.084 ;
    END
  END chain_in[77]
  PIN chain_in[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.56 0 40.584 0.084 ;
    END
  END chain_in[78]
  PIN chain_in[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.848 0 40.872 0.084 ;
    END
  END chain_in[79]
  PIN chain_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.544 0 20.568 0.084 ;
    END
  END chain_in[7]
  PIN chain_in[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.088 0 41.112 0.084 ;
    END
  END chain_in[80]
  PIN chain_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.784 0 20.808 0.084 ;
    END
  END chain_in[8]
  PIN chain_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.072 0 21.096 0.084 ;
    END
  END chain_in[9]
  PIN chain_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.672 0 18.696 0.084 ;
    END
  END chain_out[0]
  PIN chain_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.504 0 21.528 0.084 ;
    END
  END chain_out[10]
  PIN chain_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.792 0 21.816 0.084 ;
    END
  END chain_out[11]
  PIN chain_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.08 0 22.104 0.084 ;
    END
  END chain_out[12]
  PIN chain_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.368 0 22.392 0.084 ;
    END
  END chain_out[13]
  PIN chain_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.656 0 22.68 0.084 ;
    END
  END chain_out[14]
  PIN chain_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.944 0 22.968 0.084 ;
    END
  END chain_out[15]
  PIN chain_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.184 0 23.208 0.084 ;
    END
  END chain_out[16]
  PIN chain_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.472 0 23.496 0.084 ;
    END
  END chain_out[17]
  PIN chain_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.76 0 23.784 0.084 ;
    END
  END chain_out[18]
  PIN chain_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.048 0 24.072 0.084 ;
    END
  END chain_out[19]
  PIN chain_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.96 0 18.984 0.084 ;
    END
  END chain_out[1]
  PIN chain_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.336 0 24.36 0.084 ;
    END
  END chain_out[20]
  PIN chain_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.624 0 24.648 0.084 ;
    END
  END chain_out[21]
  PIN chain_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.912 0 24.936 0.084 ;
    END
  END chain_out[22]
  PIN chain_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.2 0 25.224 0.084 ;
    END
  END chain_out[23]
  PIN chain_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 0 25.464 0.084 ;
    END
  END chain_out[24]
  PIN chain_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.728 0 25.752 0.084 ;
    END
  END chain_out[25]
  PIN chain_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.016 0 26.04 0.084 ;
    END
  END chain_out[26]
  PIN chain_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.304 0 26.328 0.084 ;
    END
  END chain_out[27]
  PIN chain_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.592 0 26.616 0.084 ;
    END
  END chain_out[28]
  PIN chain_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.88 0 26.904 0.084 ;
    END
  END chain_out[29]
  PIN chain_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.248 0 19.272 0.084 ;
    END
  END chain_out[2]
  PIN chain_out[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.168 0 27.192 0.084 ;
    END
  END chain_out[30]
  PIN chain_out[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.456 0 27.48 0.084 ;
    END
  END chain_out[31]
  PIN chain_out[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.696 0 27.72 0.084 ;
    END
  END chain_out[32]
  PIN chain_out[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.984 0 28.008 0.084 ;
    END
  END chain_out[33]
  PIN chain_out[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.272 0 28.296 0.084 ;
    END
  END chain_out[34]
  PIN chain_out[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.56 0 28.584 0.084 ;
    END
  END chain_out[35]
  PIN chain_out[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.848 0 28.872 0.084 ;
    END
  END chain_out[36]
  PIN chain_out[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.136 0 29.16 0.084 ;
    END
  END chain_out[37]
  PIN chain_out[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.424 0 29.448 0.084 ;
    END
  END chain_out[38]
  PIN chain_out[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.712 0 29.736 0.084 ;
    END
  END chain_out[39]
  PIN chain_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.536 0 19.56 0.084 ;
    END
  END chain_out[3]
  PIN chain_out[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.952 0 29.976 0.084 ;
    END
  END chain_out[40]
  PIN chain_out[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.24 0 30.264 0.084 ;
    END
  END chain_out[41]
  PIN chain_out[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.528 0 30.552 0.084 ;
    END
  END chain_out[42]
  PIN chain_out[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.816 0 30.84 0.084 ;
    END
  END chain_out[43]
  PIN chain_out[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.104 0 31.128 0.084 ;
    END
  END chain_out[44]
  PIN chain_out[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.392 0 31.416 0.084 ;
    END
  END chain_out[45]
  PIN chain_out[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.68 0 31.704 0.084 ;
    END
  END chain_out[46]
  PIN chain_out[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.968 0 31.992 0.084 ;
    END
  END chain_out[47]
  PIN chain_out[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.208 0 32.232 0.084 ;
    END
  END chain_out[48]
  PIN chain_out[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.496 0 32.52 0.084 ;
    END
  END chain_out[49]
  PIN chain_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.824 0 19.848 0.084 ;
    END
  END chain_out[4]
  PIN chain_out[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.784 0 32.808 0.084 ;
    END
  END chain_out[50]
  PIN chain_out[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.072 0 33.096 0.084 ;
    END
  END chain_out[51]
  PIN chain_out[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.36 0 33.384 0.084 ;
    END
  END chain_out[52]
  PIN chain_out[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 0 33.672 0.084 ;
    END
  END chain_out[53]
  PIN chain_out[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.936 0 33.96 0.084 ;
    END
  END chain_out[54]
  PIN chain_out[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.176 0 34.2 0.084 ;
    END
  END chain_out[55]
  PIN chain_out[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.464 0 34.488 0.084 ;
    END
  END chain_out[56]
  PIN chain_out[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.752 0 34.776 0.084 ;
    END
  END chain_out[57]
  PIN chain_out[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.04 0 35.064 0.084 ;
    END
  END chain_out[58]
  PIN chain_out[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.328 0 35.352 0.084 ;
    END
  END chain_out[59]
  PIN chain_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.112 0 20.136 0.084 ;
    END
  END chain_out[5]
  PIN chain_out[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.616 0 35.64 0.084 ;
    END
  END chain_out[60]
  PIN chain_out[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.904 0 35.928 0.084 ;
    END
  END chain_out[61]
  PIN chain_out[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.192 0 36.216 0.084 ;
    END
  END chain_out[62]
  PIN chain_out[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 0 36.456 0.084 ;
    END
  END chain_out[63]
  PIN chain_out[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 0 36.744 0.084 ;
    END
  END chain_out[64]
  PIN chain_out[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.008 0 37.032 0.084 ;
    END
  END chain_out[65]
  PIN chain_out[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.296 0 37.32 0.084 ;
    END
  END chain_out[66]
  PIN chain_out[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.584 0 37.608 0.084 ;
    END
  END chain_out[67]
  PIN chain_out[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 0 37.896 0.084 ;
    END
  END chain_out[68]
  PIN chain_out[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.16 0 38.184 0.084 ;
    END
  END chain_out[69]
  PIN chain_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.4 0 20.424 0.084 ;
    END
  END chain_out[6]
  PIN chain_out[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.448 0 38.472 0.084 ;
    END
  END chain_out[70]
  PIN chain_out[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 0 38.712 0.084 ;
    END
  END chain_out[71]
  PIN chain_out[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.976 0 39 0.084 ;
    END
  END chain_out[72]
  PIN chain_out[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 0 39.288 0.084 ;
    END
  END chain_out[73]
  PIN chain_out[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.552 0 39.576 0.084 ;
    END
  END chain_out[74]
  PIN chain_out[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.84 0 39.864 0.084 ;
    END
  END chain_out[75]
  PIN chain_out[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 0 40.152 0.084 ;
    END
  END chain_out[76]
  PIN chain_out[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.416 0 40.44 0.084 ;
    END
  END chain_out[77]
  PIN chain_out[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.704 0 40.728 0.084 ;
    END
  END chain_out[78]
  PIN chain_out[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.944 0 40.968 0.084 ;
    END
  END chain_out[79]
  PIN chain_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 0 20.712 0.084 ;
    END
  END chain_out[7]
  PIN chain_out[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.232 0 41.256 0.084 ;
    END
  END chain_out[80]
  PIN chain_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.928 0 20.952 0.084 ;
    END
  END chain_out[8]
  PIN chain_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.216 0 21.24 0.084 ;
    END
  END chain_out[9]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 91.92 110.16 91.944 ;
    END
  END clk
  PIN lk_in_hit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 180.48 110.16 180.504 ;
    END
  END lk_in_hit
  PIN lk_in_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 155.568 110.16 155.592 ;
    END
  END lk_in_index[0]
  PIN lk_in_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 156.384 110.16 156.408 ;
    END
  END lk_in_index[1]
  PIN lk_in_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 157.2 110.16 157.224 ;
    END
  END lk_in_index[2]
  PIN lk_in_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 158.016 110.16 158.04 ;
    END
  END lk_in_index[3]
  PIN lk_in_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 158.784 110.16 158.808 ;
    END
  END lk_in_index[4]
  PIN lk_in_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 159.6 110.16 159.624 ;
    END
  END lk_in_index[5]
  PIN lk_in_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 160.416 110.16 160.44 ;
    END
  END lk_in_index[6]
  PIN lk_in_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 161.184 110.16 161.208 ;
    END
  END lk_in_index[7]
  PIN lk_in_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 162 110.16 162.024 ;
    END
  END lk_in_index[8]
  PIN lk_in_index[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 162.816 110.16 162.84 ;
    END
  END lk_in_index[9]
  PIN lk_in_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 94.608 110.16 94.632 ;
    END
  END lk_in_key[0]
  PIN lk_in_key[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 102.624 110.16 102.648 ;
    END
  END lk_in_key[10]
  PIN lk_in_key[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 103.44 110.16 103.464 ;
    END
  END lk_in_key[11]
  PIN lk_in_key[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 104.256 110.16 104.28 ;
    END
  END lk_in_key[12]
  PIN lk_in_key[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 105.072 110.16 105.096 ;
    END
  END lk_in_key[13]
  PIN lk_in_key[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 105.84 110.16 105.864 ;
    END
  END lk_in_key[14]
  PIN lk_in_key[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 106.656 110.16 106.68 ;
    END
  END lk_in_key[15]
  PIN lk_in_key[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 107.472 110.16 107.496 ;
    END
  END lk_in_key[16]
  PIN lk_in_key[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 108.24 110.16 108.264 ;
    END
  END lk_in_key[17]
  PIN lk_in_key[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 109.056 110.16 109.08 ;
    END
  END lk_in_key[18]
  PIN lk_in_key[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 109.872 110.16 109.896 ;
    END
  END lk_in_key[19]
  PIN lk_in_key[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 95.424 110.16 95.448 ;
    END
  END lk_in_key[1]
  PIN lk_in_key[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 110.688 110.16 110.712 ;
    END
  END lk_in_key[20]
  PIN lk_in_key[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 111.456 110.16 111.48 ;
    END
  END lk_in_key[21]
  PIN lk_in_key[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 112.272 110.16 112.296 ;
    END
  END lk_in_key[22]
  PIN lk_in_key[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 113.088 110.16 113.112 ;
    END
  END lk_in_key[23]
  PIN lk_in_key[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 113.856 110.16 113.88 ;
    END
  END lk_in_key[24]
  PIN lk_in_key[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 114.672 110.16 114.696 ;
    END
  END lk_in_key[25]
  PIN lk_in_key[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 115.488 110.16 115.512 ;
    END
  END lk_in_key[26]
  PIN lk_in_key[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 116.304 110.16 116.328 ;
    END
  END lk_in_key[27]
  PIN lk_in_key[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 117.072 110.16 117.096 ;
    END
  END lk_in_key[28]
  PIN lk_in_key[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 117.888 110.16 117.912 ;
    END
  END lk_in_key[29]
  PIN lk_in_key[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 96.24 110.16 96.264 ;
    END
  END lk_in_key[2]
  PIN lk_in_key[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 118.704 110.16 118.728 ;
    END
  END lk_in_key[30]
  PIN lk_in_key[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 119.472 110.16 119.496 ;
    END
  END lk_in_key[31]
  PIN lk_in_key[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 120.288 110.16 120.312 ;
    END
  END lk_in_key[32]
  PIN lk_in_key[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 121.104 110.16 121.128 ;
    END
  END lk_in_key[33]
  PIN lk_in_key[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 121.92 110.16 121.944 ;
    END
  END lk_in_key[34]
  PIN lk_in_key[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 122.688 110.16 122.712 ;
    END
  END lk_in_key[35]
  PIN lk_in_key[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 123.504 110.16 123.528 ;
    END
  END lk_in_key[36]
  PIN lk_in_key[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 124.32 110.16 124.344 ;
    END
  END lk_in_key[37]
  PIN lk_in_key[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 125.088 110.16 125.112 ;
    END
  END lk_in_key[38]
  PIN lk_in_key[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 125.904 110.16 125.928 ;
    END
  END lk_in_key[39]
  PIN lk_in_key[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 97.056 110.16 97.08 ;
    END
  END lk_in_key[3]
  PIN lk_in_key[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 126.72 110.16 126.744 ;
    END
  END lk_in_key[40]
  PIN lk_in_key[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 127.536 110.16 127.56 ;
    END
  END lk_in_key[41]
  PIN lk_in_key[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 128.304 110.16 128.328 ;
    END
  END lk_in_key[42]
  PIN lk_in_key[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 129.12 110.16 129.144 ;
    END
  END lk_in_key[43]
  PIN lk_in_key[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 129.936 110.16 129.96 ;
    END
  END lk_in_key[44]
  PIN lk_in_key[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 130.704 110.16 130.728 ;
    END
  END lk_in_key[45]
  PIN lk_in_key[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 131.52 110.16 131.544 ;
    END
  END lk_in_key[46]
  PIN lk_in_key[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 132.336 110.16 132.36 ;
    END
  END lk_in_key[47]
  PIN lk_in_key[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 133.152 110.16 133.176 ;
    END
  END lk_in_key[48]
  PIN lk_in_key[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 133.92 110.16 133.944 ;
    END
  END lk_in_key[49]
  PIN lk_in_key[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 97.824 110.16 97.848 ;
    END
  END lk_in_key[4]
  PIN lk_in_key[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 134.736 110.16 134.76 ;
    END
  END lk_in_key[50]
  PIN lk_in_key[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 135.552 110.16 135.576 ;
    END
  END lk_in_key[51]
  PIN lk_in_key[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 136.32 110.16 136.344 ;
    END
  END lk_in_key[52]
  PIN lk_in_key[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 137.136 110.16 137.16 ;
    END
  END lk_in_key[53]
  PIN lk_in_key[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 137.952 110.16 137.976 ;
    END
  END lk_in_key[54]
  PIN lk_in_key[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 138.768 110.16 138.792 ;
    END
  END lk_in_key[55]
  PIN lk_in_key[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 139.536 110.16 139.56 ;
    END
  END lk_in_key[56]
  PIN lk_in_key[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 140.352 110.16 140.376 ;
    END
  END lk_in_key[57]
  PIN lk_in_key[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 141.168 110.16 141.192 ;
    END
  END lk_in_key[58]
  PIN lk_in_key[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 141.936 110.16 141.96 ;
    END
  END lk_in_key[59]
  PIN lk_in_key[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 98.64 110.16 98.664 ;
    END
  END lk_in_key[5]
  PIN lk_in_key[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 142.752 110.16 142.776 ;
    END
  END lk_in_key[60]
  PIN lk_in_key[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 143.568 110.16 143.592 ;
    END
  END lk_in_key[61]
  PIN lk_in_key[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 144.336 110.16 144.36 ;
    END
  END lk_in_key[62]
  PIN lk_in_key[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 145.152 110.16 145.176 ;
    END
  END lk_in_key[63]
  PIN lk_in_key[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 99.456 110.16 99.48 ;
    END
  END lk_in_key[6]
  PIN lk_in_key[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 100.224 110.16 100.248 ;
    END
  END lk_in_key[7]
  PIN lk_in_key[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 101.04 110.16 101.064 ;
    END
  END lk_in_key[8]
  PIN lk_in_key[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 101.856 110.16 101.88 ;
    END
  END lk_in_key[9]
  PIN lk_in_next_hop[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 169.248 110.16 169.272 ;
    END
  END lk_in_next_hop[0]
  PIN lk_in_next_hop[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 177.264 110.16 177.288 ;
    END
  END lk_in_next_hop[10]
  PIN lk_in_next_hop[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 178.032 110.16 178.056 ;
    END
  END lk_in_next_hop[11]
  PIN lk_in_next_hop[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 178.848 110.16 178.872 ;
    END
  END lk_in_next_hop[12]
  PIN lk_in_next_hop[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 179.664 110.16 179.688 ;
    END
  END lk_in_next_hop[13]
  PIN lk_in_next_hop[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 170.016 110.16 170.04 ;
    END
  END lk_in_next_hop[1]
  PIN lk_in_next_hop[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 170.832 110.16 170.856 ;
    END
  END lk_in_next_hop[2]
  PIN lk_in_next_hop[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 171.648 110.16 171.672 ;
    END
  END lk_in_next_hop[3]
  PIN lk_in_next_hop[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 172.416 110.16 172.44 ;
    END
  END lk_in_next_hop[4]
  PIN lk_in_next_hop[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 173.232 110.16 173.256 ;
    END
  END lk_in_next_hop[5]
  PIN lk_in_next_hop[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 174.048 110.16 174.072 ;
    END
  END lk_in_next_hop[6]
  PIN lk_in_next_hop[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 174.864 110.16 174.888 ;
    END
  END lk_in_next_hop[7]
  PIN lk_in_next_hop[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 175.632 110.16 175.656 ;
    END
  END lk_in_next_hop[8]
  PIN lk_in_next_hop[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 176.448 110.16 176.472 ;
    END
  END lk_in_next_hop[9]
  PIN lk_in_pos[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 163.632 110.16 163.656 ;
    END
  END lk_in_pos[0]
  PIN lk_in_pos[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 164.4 110.16 164.424 ;
    END
  END lk_in_pos[1]
  PIN lk_in_pos[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 165.216 110.16 165.24 ;
    END
  END lk_in_pos[2]
  PIN lk_in_pos[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 166.032 110.16 166.056 ;
    END
  END lk_in_pos[3]
  PIN lk_in_pos[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 166.8 110.16 166.824 ;
    END
  END lk_in_pos[4]
  PIN lk_in_pos[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 167.616 110.16 167.64 ;
    END
  END lk_in_pos[5]
  PIN lk_in_pos[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 168.432 110.16 168.456 ;
    END
  END lk_in_pos[6]
  PIN lk_in_state[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 153.984 110.16 154.008 ;
    END
  END lk_in_state[0]
  PIN lk_in_state[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 154.8 110.16 154.824 ;
    END
  END lk_in_state[1]
  PIN lk_in_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 145.968 110.16 145.992 ;
    END
  END lk_in_tag[0]
  PIN lk_in_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 146.784 110.16 146.808 ;
    END
  END lk_in_tag[1]
  PIN lk_in_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 147.552 110.16 147.576 ;
    END
  END lk_in_tag[2]
  PIN lk_in_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 148.368 110.16 148.392 ;
    END
  END lk_in_tag[3]
  PIN lk_in_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 149.184 110.16 149.208 ;
    END
  END lk_in_tag[4]
  PIN lk_in_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 149.952 110.16 149.976 ;
    END
  END lk_in_tag[5]
  PIN lk_in_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 150.768 110.16 150.792 ;
    END
  END lk_in_tag[6]
  PIN lk_in_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 151.584 110.16 151.608 ;
    END
  END lk_in_tag[7]
  PIN lk_in_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 152.4 110.16 152.424 ;
    END
  END lk_in_tag[8]
  PIN lk_in_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 153.168 110.16 153.192 ;
    END
  END lk_in_tag[9]
  PIN lk_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 93.84 110.16 93.864 ;
    END
  END lk_in_valid
  PIN lk_out_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 85.728 110.16 85.752 ;
    END
  END lk_out_hit
  PIN lk_out_next_hop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 85.92 110.16 85.944 ;
    END
  END lk_out_next_hop[0]
  PIN lk_out_next_hop[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 87.84 110.16 87.864 ;
    END
  END lk_out_next_hop[10]
  PIN lk_out_next_hop[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 88.032 110.16 88.056 ;
    END
  END lk_out_next_hop[11]
  PIN lk_out_next_hop[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 88.224 110.16 88.248 ;
    END
  END lk_out_next_hop[12]
  PIN lk_out_next_hop[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 88.416 110.16 88.44 ;
    END
  END lk_out_next_hop[13]
  PIN lk_out_next_hop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 86.112 110.16 86.136 ;
    END
  END lk_out_next_hop[1]
  PIN lk_out_next_hop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 86.304 110.16 86.328 ;
    END
  END lk_out_next_hop[2]
  PIN lk_out_next_hop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 86.496 110.16 86.52 ;
    END
  END lk_out_next_hop[3]
  PIN lk_out_next_hop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 86.688 110.16 86.712 ;
    END
  END lk_out_next_hop[4]
  PIN lk_out_next_hop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 86.88 110.16 86.904 ;
    END
  END lk_out_next_hop[5]
  PIN lk_out_next_hop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 87.072 110.16 87.096 ;
    END
  END lk_out_next_hop[6]
  PIN lk_out_next_hop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 87.264 110.16 87.288 ;
    END
  END lk_out_next_hop[7]
  PIN lk_out_next_hop[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 87.456 110.16 87.48 ;
    END
  END lk_out_next_hop[8]
  PIN lk_out_next_hop[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 87.648 110.16 87.672 ;
    END
  END lk_out_next_hop[9]
  PIN lk_out_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 88.608 110.16 88.632 ;
    END
  END lk_out_tag[0]
  PIN lk_out_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 88.8 110.16 88.824 ;
    END
  END lk_out_tag[1]
  PIN lk_out_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 88.992 110.16 89.016 ;
    END
  END lk_out_tag[2]
  PIN lk_out_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 89.184 110.16 89.208 ;
    END
  END lk_out_tag[3]
  PIN lk_out_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 89.376 110.16 89.4 ;
    END
  END lk_out_tag[4]
  PIN lk_out_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 89.568 110.16 89.592 ;
    END
  END lk_out_tag[5]
  PIN lk_out_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 89.76 110.16 89.784 ;
    END
  END lk_out_tag[6]
  PIN lk_out_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 89.952 110.16 89.976 ;
    END
  END lk_out_tag[7]
  PIN lk_out_tag[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 90.144 110.16 90.168 ;
    END
  END lk_out_tag[8]
  PIN lk_out_tag[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 90.336 110.16 90.36 ;
    END
  END lk_out_tag[9]
  PIN lk_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 85.536 110.16 85.56 ;
    END
  END lk_out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.432 0 18.456 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.144 0 18.168 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.616 0 77.64 0.084 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.288 0 18.312 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 0 78.648 0.084 ;
    END
  END scan_out[1]
  PIN srst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  110.076 91.152 110.16 91.176 ;
    END
  END srst_n
  PIN wr_pending
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.376 0 41.4 0.084 ;
    END
  END wr_pending
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  108.702 0.261 108.822 183.623 ;
        RECT  103.302 0.261 103.422 183.623 ;
        RECT  97.902 0.261 98.022 183.623 ;
        RECT  92.502 0.261 92.622 183.623 ;
        RECT  87.102 0.261 87.222 183.623 ;
        RECT  81.702 0.261 81.822 183.623 ;
        RECT  76.302 0.261 76.422 183.609 ;
        RECT  70.902 0.261 71.022 183.609 ;
        RECT  65.502 0.261 65.622 183.609 ;
        RECT  60.102 0.261 60.222 183.609 ;
        RECT  54.702 0.261 54.822 183.609 ;
        RECT  49.302 0.261 49.422 183.609 ;
        RECT  43.902 0.261 44.022 183.609 ;
        RECT  38.502 0.261 38.622 183.623 ;
        RECT  33.102 0.261 33.222 183.623 ;
        RECT  27.702 0.261 27.822 183.623 ;
        RECT  22.302 0.261 22.422 183.623 ;
        RECT  16.902 0.261 17.022 183.609 ;
        RECT  11.502 0.261 11.622 183.609 ;
        RECT  6.102 0.261 6.222 183.609 ;
        RECT  0.702 0.261 0.822 183.609 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  108.51 0.261 108.63 183.609 ;
        RECT  103.11 0.261 103.23 183.609 ;
        RECT  97.71 0.247 97.83 183.609 ;
        RECT  92.31 0.247 92.43 183.609 ;
        RECT  86.91 0.247 87.03 183.609 ;
        RECT  81.51 0.247 81.63 183.609 ;
        RECT  76.11 0.261 76.23 183.609 ;
        RECT  70.71 0.261 70.83 183.609 ;
        RECT  65.31 0.261 65.43 183.609 ;
        RECT  59.91 0.261 60.03 183.609 ;
        RECT  54.51 0.261 54.63 183.609 ;
        RECT  49.11 0.261 49.23 183.609 ;
        RECT  43.71 0.261 43.83 183.609 ;
        RECT  38.31 0.247 38.43 183.609 ;
        RECT  32.91 0.247 33.03 183.609 ;
        RECT  27.51 0.247 27.63 183.609 ;
        RECT  22.11 0.247 22.23 183.609 ;
        RECT  16.71 0.261 16.83 183.609 ;
        RECT  11.31 0.261 11.43 183.609 ;
        RECT  5.91 0.261 6.03 183.609 ;
        RECT  0.51 0.261 0.63 183.609 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 110.16 183.87 ;
    LAYER LVTP ;
     RECT  0 0 110.16 183.87 ;
    LAYER RVTN ;
     RECT  0 0 110.16 183.87 ;
    LAYER RVTP ;
     RECT  0 0 110.16 183.87 ;
    LAYER SLVTN ;
     RECT  0 0 110.16 183.87 ;
    LAYER SLVTP ;
     RECT  0 0 110.16 183.87 ;
    LAYER M1 ;
     RECT  0 0 110.16 183.87 ;
    LAYER M2 ;
     RECT  0 0 110.16 183.87 ;
    LAYER M3 ;
     RECT  0 0 110.16 183.87 ;
    LAYER M4 ;
     RECT  0 0 110.16 183.87 ;
    LAYER M5 ;
     RECT  0 0 110.16 183.87 ;
  END
END lpm_trie
END LIBRARY
