# Bond pad extraction

# Read the bond pad and extract its capacitance to the substrate, with no threshold
gds read bond_pad.gds
load bond_pad
extract all
ext2spice cthresh 0
ext2spice -o bond_pad.spice
puts "bond pad: extracted bond_pad.gds into bond_pad.spice"
quit -noprompt
