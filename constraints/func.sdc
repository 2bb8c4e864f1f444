set sdc_mode func
source constraints/image_verifier.sdc
