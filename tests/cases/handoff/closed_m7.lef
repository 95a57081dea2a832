VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rgr_top
  FOREIGN rgr_top 0 0 ;
  CLASS BLOCK ;
  SIZE 633.96 BY 316.98 ;
  OBS
    LAYER LVTN ;
     RECT  0 0 633.96 316.98 ;
    LAYER LVTP ;
     RECT  0 0 633.96 316.98 ;
    LAYER RVTN ;
     RECT  0 0 633.96 316.98 ;
    LAYER RVTP ;
     RECT  0 0 633.96 316.98 ;
    LAYER SLVTN ;
     RECT  0 0 633.96 316.98 ;
    LAYER SLVTP ;
     RECT  0 0 633.96 316.98 ;
    LAYER M1 ;
     RECT  0 0 633.96 316.98 ;
    LAYER M2 ;
     RECT  0 0 633.96 316.98 ;
    LAYER M3 ;
     RECT  0 0 633.96 316.98 ;
    LAYER M4 ;
     RECT  0 0 633.96 316.98 ;
    LAYER M5 ;
     RECT  0 0 633.96 316.98 ;
    LAYER M6 ;
     RECT  0 0 633.96 316.98 ;
    LAYER M7 ;
     RECT  0 0 633.96 316.98 ;
    LAYER M8 ;
     RECT  0 0 633.96 316.98 ;
    LAYER M9 ;
     RECT  0 0 633.96 316.98 ;
  END
END rgr_top
END LIBRARY
