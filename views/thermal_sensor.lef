VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 120 BY 90 ;
  SYMMETRY X Y ;
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.126 ;
    PORT
      LAYER met4 ;
      RECT 46.310 0.000 46.610 2.000 ;
    END
  END enable
  PIN select
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.126 ;
    PORT
      LAYER met4 ;
      RECT 48.150 0.000 48.450 2.000 ;
    END
  END select
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.126 ;
    PORT
      LAYER met4 ;
      RECT 49.990 0.000 50.290 2.000 ;
    END
  END start
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.159 ;
    PORT
      LAYER met4 ;
      RECT 51.830 0.000 52.130 2.000 ;
    END
  END clk
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 53.670 0.000 53.970 2.000 ;
    END
  END done
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 55.510 0.000 55.810 2.000 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 57.350 0.000 57.650 2.000 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 59.190 0.000 59.490 2.000 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 61.030 0.000 61.330 2.000 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 62.870 0.000 63.170 2.000 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 64.710 0.000 65.010 2.000 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 66.550 0.000 66.850 2.000 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 68.390 0.000 68.690 2.000 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 70.230 0.000 70.530 2.000 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met4 ;
      RECT 72.070 0.000 72.370 2.000 ;
    END
  END code[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
      RECT 12.000 6.000 16.000 84.000 ;
      RECT 76.000 6.000 80.000 84.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
      RECT 40.000 6.000 44.000 84.000 ;
      RECT 104.000 6.000 108.000 84.000 ;
    END
  END VSS
  OBS
      LAYER met1 ;
      RECT 0.000 0.000 120.000 90.000 ;
      LAYER met2 ;
      RECT 0.000 0.000 120.000 90.000 ;
      LAYER met3 ;
      RECT 0.000 0.000 120.000 90.000 ;
      LAYER met4 ;
      RECT 0.000 0.000 45.910 2.400 ;
      RECT 46.910 0.000 47.850 2.400 ;
      RECT 48.750 0.000 49.690 2.400 ;
      RECT 50.590 0.000 51.530 2.400 ;
      RECT 52.430 0.000 53.370 2.400 ;
      RECT 54.270 0.000 55.210 2.400 ;
      RECT 56.110 0.000 57.050 2.400 ;
      RECT 57.950 0.000 58.890 2.400 ;
      RECT 59.790 0.000 60.730 2.400 ;
      RECT 61.630 0.000 62.570 2.400 ;
      RECT 63.470 0.000 64.410 2.400 ;
      RECT 65.310 0.000 66.250 2.400 ;
      RECT 67.150 0.000 68.090 2.400 ;
      RECT 68.990 0.000 69.930 2.400 ;
      RECT 70.830 0.000 71.770 2.400 ;
      RECT 72.770 0.000 120.000 2.400 ;
      RECT 0.000 2.400 120.000 5.600 ;
      RECT 0.000 84.400 120.000 90.000 ;
      RECT 0.000 5.600 11.600 84.400 ;
      RECT 16.400 5.600 39.600 84.400 ;
      RECT 44.400 5.600 75.600 84.400 ;
      RECT 80.400 5.600 103.600 84.400 ;
      RECT 108.400 5.600 120.000 84.400 ;
  END
END thermal_sensor

END LIBRARY
