# Abstract of a block whose supply pins stop on M7, for the hand-off manifest's failing case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_ports
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.0 0.2 5.024 ;
    END
  END din
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0 2.0 10.8 2.544 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 0 8.0 10.8 8.544 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
  END
END handoff_ports

END LIBRARY
