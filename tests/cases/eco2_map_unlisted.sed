# ==============================================================================
# eco2_map_unlisted.sed : ECO map whose first flop names a missing spare
# ==============================================================================

0,/"spare": "spare_[a-z]*_[0-9]*_flop[0-9]*"/s//"spare": "spare_unplaced_flop0"/
