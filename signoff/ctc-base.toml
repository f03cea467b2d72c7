# ==========================================================================
# ctc-base.toml : revision base, the frozen RTL
# ==========================================================================

design = "design.json"
