# release 2.1: STORE[17] made with spare cells on release 2.0's routed top
ECO_PATCH_TABLE = eco/high_water.tsv

# whole nets are routed again, on the masks below Via4, and reach the
# cells' pins from Metal2
ECO_ROUTING_LAYERS = Metal2-Metal4

# the layout that was taped out
ECO_START_MANIFEST = runs/signoff-11-manifest.tsv
ECO_START_DIGEST = eco/release-2.0.tsv
