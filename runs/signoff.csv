name,figure,value
noc_slice,wire_length_um,1.19531e+06
