17458f82ae71cbe6364cdc785a3cda9cdedf67cbea561251b04f626b1ce52fba  build/demmin_rx/final.gds
