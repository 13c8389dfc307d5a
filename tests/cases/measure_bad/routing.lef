# Hand-made routing layers and partition for the spine track bad cases
VERSION 5.8 ;

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
  SPACING 0.05 ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
  SPACING 0.05 ;
END M3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
  SPACING 0.05 ;
END M4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
  SPACING 0.05 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.05
    WIDTH 0.1 0.1 ;
END M5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
  SPACING 0.05 ;
END M6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.1 ;
  WIDTH 0.05 ;
  SPACING 0.05 ;
END M7

MACRO spine_partition
  CLASS BLOCK ;
  SIZE 8.000 BY 3.780 ;
  OBS
    LAYER M2 ;
      RECT 0 0 8.000 3.780 ;
    LAYER M3 ;
      RECT 0 0 8.000 3.780 ;
    LAYER M4 ;
      RECT 0 0 8.000 3.780 ;
    LAYER M5 ;
      RECT 0 0 8.000 3.780 ;
  END
END spine_partition

END LIBRARY
