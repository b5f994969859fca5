#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

#include "../event_generator.h"
#include "../tmb_model.h"

using namespace tmb;

namespace {

constexpr int match_reach = 2;

struct Options {
    uint64_t seed = 1;
    long crossings = 240000;        // slope scan
    long scan_crossings = 40000;    // each point of the other scans
};

struct TrackRecord {
    TrackTruth truth;
    int matches = 0;
    bool partial = false;
    int first_count = 0;
    int first_bend = 0;
    std::vector<std::string> fires;
};

struct FakeBreakdown {
    long count_four = 0;
    long gem_match = 0;
    std::array<long, 4> distance{};   // nearest track 3, 4, 5, 6 or more keys away or none
};

struct RunResult {
    long crossings = 0;
    long primitives = 0;
    long fakes = 0;
    FakeBreakdown fake_breakdown;
    std::vector<TrackRecord> tracks;
    SelectorCounters selector;
    GeneratorCounters generator;
};

int popcount(unsigned value)
{
    int count = 0;
    for (; value; value &= value - 1)
        ++count;
    return count;
}

// A primitive belongs to a track whose hits can still be in the image: decoded
// in this crossing or up to stretch crossings before, one more for late layers.
RunResult run(const GeneratorConfig& config, uint64_t seed, long crossings, unsigned threshold = 4)
{
    EventGenerator generator(seed, config);
    TriggerModel model;
    model.set_threshold(threshold);
    RunResult result;
    result.crossings = crossings;
    std::deque<size_t> live;

    for (long crossing = 0; crossing < crossings; ++crossing) {
        GeneratedCrossing in = generator.next();
        CrossingOutput out = model.step(EventGenerator::crossing_input(in));

        for (const TrackTruth& truth : in.tracks) {
            TrackRecord record;
            record.truth = truth;
            result.tracks.push_back(record);
            live.push_back(result.tracks.size() - 1);
        }
        while (!live.empty() &&
               result.tracks[live.front()].truth.decode_crossing + model.stretch() + 1 < in.crossing)
            live.pop_front();

        for (uint32_t word : out.primitive) {
            if (!word)
                continue;
            ++result.primitives;
            PrimitiveFields fields = unpack_primitive(word);

            TrackRecord* best = nullptr;
            int nearest = half_strips;
            for (size_t index : live) {
                TrackRecord& record = result.tracks[index];
                int distance = std::abs(static_cast<int>(fields.key) - record.truth.key);
                nearest = std::min(nearest, distance);
                if (distance <= match_reach &&
                    (!best || distance < std::abs(static_cast<int>(fields.key) - best->truth.key)))
                    best = &record;
            }
            if (!best) {
                ++result.fakes;
                result.fake_breakdown.count_four += fields.count == 4;
                result.fake_breakdown.gem_match += fields.gem_match;
                ++result.fake_breakdown.distance[std::min(nearest, 6) - 3];
                continue;
            }

            char fire[64];
            std::snprintf(fire, sizeof fire, "key %u (count %u) in crossing d%+d", fields.key, fields.count,
                          static_cast<int>(in.crossing - best->truth.decode_crossing));
            best->fires.push_back(fire);

            if (best->matches == 0) {
                int full = popcount(best->truth.layers) + popcount(best->truth.gem_layers);
                best->partial = best->truth.late && in.crossing == best->truth.decode_crossing &&
                                static_cast<int>(fields.count) < full;
                best->first_count = static_cast<int>(fields.count);
                best->first_bend = fields.bend;
            }
            ++best->matches;
        }
    }
    result.selector = model.selector().counters();
    result.generator = generator.counters();
    return result;
}

GeneratorConfig base_config()
{
    GeneratorConfig config;
    config.position_min = 16.0;
    config.position_max = 112.0;
    config.scattering = 0.3;
    config.layer_efficiency = 0.95;
    config.gem_efficiency = 0.95;
    return config;
}

void efficiency_against_slope(const Options& options)
{
    GeneratorConfig config = base_config();
    config.track_period = 8;
    config.slope_min = -4.75;
    config.slope_max = 4.75;
    RunResult result = run(config, options.seed, options.crossings);

    constexpr int bins = 19;
    struct Bin {
        long tracks = 0, found = 0, twice = 0;
        double count_sum = 0.0, bend_error_sum = 0.0;
    };
    std::vector<Bin> table(bins);
    for (const TrackRecord& record : result.tracks) {
        int bin = static_cast<int>(std::floor((record.truth.slope + 4.75) / 0.5));
        if (bin < 0 || bin >= bins)
            continue;
        Bin& entry = table[bin];
        ++entry.tracks;
        if (record.matches > 0) {
            ++entry.found;
            entry.count_sum += record.first_count;
            double error = record.first_bend / 8.0 - record.truth.slope;
            entry.bend_error_sum += error * error;
        }
        entry.twice += record.matches > 1;
    }

    std::printf("## Efficiency against slope\n\n");
    std::printf("| Slope (half-strips per layer) | Tracks | Found | Efficiency | Mean layer count | Bend RMS error | Fired twice |\n");
    std::printf("|---|---|---|---|---|---|---|\n");
    for (int bin = 0; bin < bins; ++bin) {
        const Bin& entry = table[bin];
        double low = -4.75 + 0.5 * bin;
        double found = entry.found ? static_cast<double>(entry.found) : 1.0;
        std::printf("| %+.2f to %+.2f | %ld | %ld | %.1f%% | %.2f | %.2f | %ld |\n", low, low + 0.5, entry.tracks,
                    entry.found, 100.0 * entry.found / (entry.tracks ? entry.tracks : 1), entry.count_sum / found,
                    std::sqrt(entry.bend_error_sum / found), entry.twice);
    }
    std::printf("\n");
}

void fake_rate_against_background(const Options& options)
{
    std::printf("## Fake rate against background density\n\n");
    std::printf("| Background hits per layer per crossing | Tracks | Efficiency, threshold 4 | Fakes, threshold 4 | "
                "Fakes per 1,000 crossings, threshold 4 | Efficiency, threshold 5 | Fakes, threshold 5 | "
                "Fakes per 1,000 crossings, threshold 5 |\n");
    std::printf("|---|---|---|---|---|---|---|---|\n");
    int point = 0;
    FakeBreakdown quiet;
    long quiet_fakes = 0;
    for (double density : {0.0, 0.25, 0.5, 1.0, 2.0, 4.0}) {
        GeneratorConfig config = base_config();
        config.track_rate = 0.1;
        config.slope_min = -3.5;
        config.slope_max = 3.5;
        config.background_density = density;
        config.gem_background = density / 4.0;
        uint64_t seed = options.seed + 100 + point++;

        std::printf("| %.2f ", density);
        for (unsigned threshold : {4u, 5u}) {
            RunResult result = run(config, seed, options.scan_crossings, threshold);
            long found = 0;
            for (const TrackRecord& record : result.tracks)
                found += record.matches > 0;
            if (threshold == 4)
                std::printf("| %zu ", result.tracks.size());
            if (threshold == 4 && density == 0.0) {
                quiet = result.fake_breakdown;
                quiet_fakes = result.fakes;
            }
            std::printf("| %.1f%% | %ld | %.1f ", 100.0 * found / (result.tracks.empty() ? 1 : result.tracks.size()),
                        result.fakes, 1000.0 * result.fakes / result.crossings);
        }
        std::printf("|\n");
    }
    std::printf("\n");

    std::printf("Fakes without background at threshold 4: %ld, of which %ld have a layer count of 4 and %ld the GEM "
                "match bit.\n\n", quiet_fakes, quiet.count_four, quiet.gem_match);
    std::printf("| Nearest track | 3 keys | 4 keys | 5 keys | 6 keys or more |\n");
    std::printf("|---|---|---|---|---|\n");
    std::printf("| Fakes | %ld | %ld | %ld | %ld |\n\n", quiet.distance[0], quiet.distance[1], quiet.distance[2],
                quiet.distance[3]);
}

void split_tracks(const Options& options)
{
    std::printf("## Tracks split over two crossings\n\n");
    std::printf("| Late fraction per layer | Tracks | Split | Fired with partial count | Share of split | Share of all | Fired twice | Not found |\n");
    std::printf("|---|---|---|---|---|---|---|---|\n");
    int point = 0;
    std::vector<std::string> doubles;
    for (double late : {0.05, 0.1, 0.2, 0.3}) {
        GeneratorConfig config = base_config();
        config.track_period = 8;
        config.slope_min = -3.5;
        config.slope_max = 3.5;
        config.late_fraction = late;
        RunResult result = run(config, options.seed + 200 + point++, options.scan_crossings);

        long split = 0, partial = 0, twice = 0, missed = 0;
        for (const TrackRecord& record : result.tracks) {
            split += record.truth.late != 0;
            partial += record.partial;
            twice += record.matches > 1;
            missed += record.matches == 0;
            if (record.matches > 1) {
                char line[256];
                std::snprintf(line, sizeof line, "- late fraction %.2f, track key %d, late layer mask 0x%02x: ", late,
                              record.truth.key, record.truth.late);
                std::string text = line;
                for (size_t i = 0; i < record.fires.size(); ++i)
                    text += (i ? ", " : "") + record.fires[i];
                doubles.push_back(text);
            }
        }
        long total = static_cast<long>(result.tracks.size());
        std::printf("| %.2f | %ld | %ld | %ld | %.1f%% | %.1f%% | %ld | %ld |\n", late, total, split, partial,
                    100.0 * partial / (split ? split : 1), 100.0 * partial / (total ? total : 1), twice, missed);
    }
    std::printf("\n");
    if (!doubles.empty()) {
        std::printf("Tracks that fired twice (d is the crossing in which the on-time triads decode):\n\n");
        for (const std::string& line : doubles)
            std::printf("%s\n", line.c_str());
        std::printf("\n");
    }
}

void third_key_losses(const Options& options)
{
    std::printf("## Third-key losses at the merge\n\n");
    std::printf("| Tracks per crossing | Crossings | Efficiency | Primitives | Merge removals | Third-key cases | Sends lost | Sends lost per 1,000 crossings |\n");
    std::printf("|---|---|---|---|---|---|---|---|\n");
    int point = 0;
    for (double rate : {0.5, 1.0, 2.0, 4.0}) {
        GeneratorConfig config = base_config();
        config.position_min = 0.0;
        config.position_max = 128.0;
        config.track_rate = rate;
        config.slope_min = -3.5;
        config.slope_max = 3.5;
        config.background_density = 0.5;
        RunResult result = run(config, options.seed + 300 + point++, options.scan_crossings);
        long found = 0;
        for (const TrackRecord& record : result.tracks)
            found += record.matches > 0;
        std::printf("| %.1f | %ld | %.1f%% | %ld | %llu | %llu | %llu | %.2f |\n", rate, result.crossings,
                    100.0 * found / (result.tracks.empty() ? 1 : result.tracks.size()), result.primitives,
                    static_cast<unsigned long long>(result.selector.merge_removals),
                    static_cast<unsigned long long>(result.selector.third_key_cases),
                    static_cast<unsigned long long>(result.selector.sends_lost),
                    1000.0 * result.selector.sends_lost / result.crossings);
    }
    std::printf("\n");
}

bool parse(int argc, char** argv, Options& options)
{
    for (int i = 1; i < argc; ++i) {
        if (i + 1 >= argc)
            return false;
        char* end = nullptr;
        long long value = std::strtoll(argv[i + 1], &end, 10);
        if (*end != '\0' || value <= 0)
            return false;
        if (!std::strcmp(argv[i], "--seed"))
            options.seed = static_cast<uint64_t>(value);
        else if (!std::strcmp(argv[i], "--crossings"))
            options.crossings = static_cast<long>(value);
        else if (!std::strcmp(argv[i], "--scan-crossings"))
            options.scan_crossings = static_cast<long>(value);
        else
            return false;
        ++i;
    }
    return true;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    if (!parse(argc, argv, options)) {
        std::fprintf(stderr, "usage: study [--seed N] [--crossings N] [--scan-crossings N]\n");
        return 2;
    }

    std::printf("Seed %llu, %ld crossings for the slope scan, %ld for each other point.\n",
                static_cast<unsigned long long>(options.seed), options.crossings, options.scan_crossings);
    std::printf("Threshold 4 layers, stretch 3, weights 1, %d templates.\n\n", template_count);

    efficiency_against_slope(options);
    fake_rate_against_background(options);
    split_tracks(options);
    third_key_losses(options);
    return 0;
}
