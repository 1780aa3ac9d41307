# ============================================================================
# vigor_mfe_extra.toml : the level with the kit's extra DRC rules
# ============================================================================

include = "signoff/vigor_mfe.toml"

[decks]
extra_rules = true
