[files]
synth = "build/synth/frc.synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"
