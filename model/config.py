# Model configuration

# Interleaved states per lane. Change it here and rerun the case generator.
NUM_STATES = 48
