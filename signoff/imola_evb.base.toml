# imola_evb design and files, shared by the whole run and the extra-rule DRC run
design = "designs/imola_evb.json"

[files]
synth = "build/imola_evb/synth/synth.v"
def = "build/imola_evb/final/final.def"
gds = "build/imola_evb/final/final.gds"
