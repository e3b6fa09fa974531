VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.188 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO ram_small
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END ram_small
END LIBRARY
