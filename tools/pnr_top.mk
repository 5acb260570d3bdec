# Layout tool for lmu_top

PNR_TOP ?= laypnr -threads 4 -no_splash -exit

# The power recovery ECO routes tens of thousands of nets again: eight threads, pinned
PNR_TOP_ECO ?= laypnr -threads 8 -no_splash -exit

# Skew and sink slew limits of the tree builder, in ps; its own options, so they stay here
TOP_CTS_LIMITS ?= -max_skew 25 -max_sink_slew 60
