2389f740fc32922a4b9d541b360e4c79db632ebb0cb1c44bfbba7cf9129fd16a  syenite_brx.def
