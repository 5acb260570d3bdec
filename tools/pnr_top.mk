# Layout tool for lmu_top

PNR_TOP ?= laypnr -threads 4 -no_splash -exit
