TOP=lms_datapath
