533b647d9f5cee0e6389b90f4c07dc8f96189fde6df4fcfb1669fdf09aecf217  build/clf_fitter/final.def
b3ea55df2347674e486862db161d1727b06d48000dd1c979680795caecbb3121  build/clf_top/final.def
