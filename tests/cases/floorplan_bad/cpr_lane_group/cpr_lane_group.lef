# ============================================================================
# cpr_lane_group.lef
# Lane group outline for the top floorplan case
# ============================================================================
VERSION 5.8 ;
MACRO cpr_lane_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 188.784 BY 62.64 ;
END cpr_lane_group
END LIBRARY
