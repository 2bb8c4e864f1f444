set sdc_mode mbist
source constraints/image_verifier.sdc
