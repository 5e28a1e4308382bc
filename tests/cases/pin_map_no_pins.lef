VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tf_top
  FOREIGN tf_top 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
  END
END tf_top

END LIBRARY
