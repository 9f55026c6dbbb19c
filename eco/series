# Patches of the copy, applied in this order
presampler.patch
peak_plateau.patch
