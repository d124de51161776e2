VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 0 ;
END COMPONENTS
NETS 2 ;
    - clock_root + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 1000 1000 ) ( 5000 * ) ;
    - data_wire
      + ROUTED M4 ( 2000 1048 ) ( 4000 * ) ;
END NETS
END DESIGN
