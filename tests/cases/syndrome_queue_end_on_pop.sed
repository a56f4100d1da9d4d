s/(codeword_end \& head_valid \& (tail_valid | ~pop))/(codeword_end \& head_valid)/
