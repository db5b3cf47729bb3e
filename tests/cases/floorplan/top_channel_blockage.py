# ============================================================================
# top_channel_blockage.py
# Placement blockages over the channels removed
# ============================================================================
# expect: channel_cells

for blockage in list(block.getBlockages()):
    odb.dbBlockage_destroy(blockage)
