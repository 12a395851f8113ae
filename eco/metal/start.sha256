06eea385c0031ea069cd01b0529505b2409b4daeb18f4fb3bc902a78a9ef7088  build/eco/demmin_rx/final.gds
