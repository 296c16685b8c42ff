# ============================================================================
# hold_spares.txt
# Spare cells that the hold revision uses
# ============================================================================

spare_config_2_0
spare_config_2_21
spare_config_2_2
spare_config_2_6
spare_config_2_22
spare_ring_0_2
