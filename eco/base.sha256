c6f4d140e6a2911d27ae500ad55e0d896242a8966738744eecd6bbab00fad616  build/flow/5_route.def
