# ============================================================================
# cpr_loop.lef
# Loop partition outline for the top floorplan case
# ============================================================================
VERSION 5.8 ;
MACRO cpr_loop
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 362.016 BY 43.2 ;
END cpr_loop
END LIBRARY
