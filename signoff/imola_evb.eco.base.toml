# imola_evb ECO design and files, shared by the whole run and the extra-rule DRC run
name = "imola_evb-eco"
design = "designs/imola_evb.eco.json"

[files]
synth = "build/imola_evb_eco/synth/synth.v"
def = "build/imola_evb_eco/final/final.def"
gds = "build/imola_evb_eco/final/final.gds"
