e8973896753f59a849eecea665110d1f2d95769cf651a42a05dd30d3cbd58156  build/flow/5_route.def
