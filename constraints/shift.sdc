set sdc_mode shift
source constraints/image_verifier.sdc
