# An abstract whose lane pin rx0_data[0] stands 1 um inside the notch edge, for the abstract check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ameland_d2d
  FOREIGN ameland_d2d 0 0 ;
  CLASS BLOCK ;
  SIZE 217.08 BY 217.08 ;
  PIN rx0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.456 106.128 107.54 106.152 ;
    END
  END rx0_data[0]
  PIN wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 148.56 0.084 148.584 ;
    END
  END wr_data[0]
  OBS
    LAYER M1 ;
     RECT  0 0 217.08 217.08 ;
  END
END ameland_d2d
END LIBRARY
