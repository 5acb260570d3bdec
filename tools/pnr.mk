# Layout tool commands for lmu_slice

PNR_THREADS ?= 4
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_OPEN ?= openroad -threads $(PNR_THREADS) -no_splash -exit
PNR_PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
PNR_SETTINGS ?= tools/pnr_slice.tcl
