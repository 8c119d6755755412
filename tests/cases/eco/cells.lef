# -----------------------------------------------------------------------------
# cells.lef : pin directions of the cells in the ECO netlist case
# -----------------------------------------------------------------------------
# Only the lines that the ECO netlist script reads: no geometry.

MACRO sg13g2_buf_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END sg13g2_buf_1

MACRO sg13g2_inv_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1

MACRO sg13g2_nand2_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1

MACRO sg13g2_tielo
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo

MACRO sg13g2_dfrbpq_1
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbpq_1

MACRO sg13g2_sdfrbpq_1
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_sdfrbpq_1

MACRO sg13g2_slgcp_1
  PIN GATE
    DIRECTION INPUT ;
  END GATE
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END sg13g2_slgcp_1
