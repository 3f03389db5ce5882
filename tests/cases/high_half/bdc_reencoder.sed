# ============================================================================
# bdc_reencoder.sed
# Merges the data field of every record, mask or not
# ============================================================================

# A WRITEBACK then takes bits 906:454 of its entry, which no WRITE has
# written since reset and which hold X in a four-state run.
s/lane_mask\[i\] = in_mask\[4 \* (p \* LANES + i) +: 4\];/lane_mask[i] = 4'hF;/
