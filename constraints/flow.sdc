set sdc_mode flow
source constraints/image_verifier.sdc
