# Timer for flat timing

FLAT_THREADS ?= 4
FLAT_STA ?= laypnr -threads $(FLAT_THREADS) -no_splash -exit
